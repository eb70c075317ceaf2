`timescale 1ns/1ps

module frer_tb;

  localparam LANES = 15;
  localparam STREAMS = 1024;
  localparam DEPTH = 32;
  localparam NONE = 8;

  localparam KIND_EXACT = 0;
  localparam KIND_PAIRED = 1;
  localparam KIND_UNIQUE = 2;

  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_CONFIG = 16'h0004;
  localparam [15:0] REG_THRESHOLD = 16'h0008;
  localparam [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam [15:0] REG_STATUS = 16'h0014;
  localparam [15:0] REG_LATENT_EVENTS = 16'h0018;
  localparam [15:0] REG_TICK_OVERRUNS = 16'h001C;
  localparam [15:0] REG_REASON_COUNT = 16'h0020;
  localparam [15:0] REG_STREAM_CMD = 16'h0040;
  localparam [15:0] REG_STREAM_WORD0 = 16'h0044;
  localparam [15:0] REG_STREAM_WORD1 = 16'h0048;
  localparam [15:0] REG_STREAM_WORD2 = 16'h004C;
  localparam [15:0] REG_SEQ_CMD = 16'h0050;
  localparam [15:0] REG_SEQ_DATA = 16'h0054;

  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;

  localparam [31:0] WORD0_INITIAL = 32'h0000_8000;

  // run settings
  string test_name = "workload";
  string case_name = "";
  int parity = 0;
  int seed = 1;
  real period = 6.4;
  real quarter = 1.6;
  bit configured = 0;

  int cycle = 0;
  int errors = 0;
  bit [31:0] random_state = 32'h2545_f491;

  // ports
  logic clk = 1'b0;
  logic csr_clock = 1'b0;
  logic csr_phase = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic [LANES-1:0] desc_valid = '0;
  wire [LANES-1:0] desc_ready;
  logic [32*LANES-1:0] desc_data = '0;
  wire [LANES-1:0] verd_valid;
  wire [LANES-1:0] verd_discard;
  wire [3*LANES-1:0] verd_reason;
  wire [5*LANES-1:0] verd_port;
  wire [LANES-1:0] verd_tag;
  logic seq_req_valid = 1'b0;
  wire seq_req_ready;
  logic [7:0] seq_req_stream = 8'd0;
  wire seq_rsp_valid;
  wire [7:0] seq_rsp_stream;
  wire [15:0] seq_rsp_number;
  logic tick = 1'b0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = 16'd0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  frer dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .csr_phase(csr_phase),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verd_valid(verd_valid),
    .verd_discard(verd_discard),
    .verd_reason(verd_reason),
    .verd_port(verd_port),
    .verd_tag(verd_tag),
    .seq_req_valid(seq_req_valid),
    .seq_req_ready(seq_req_ready),
    .seq_req_stream(seq_req_stream),
    .seq_rsp_valid(seq_rsp_valid),
    .seq_rsp_stream(seq_rsp_stream),
    .seq_rsp_number(seq_rsp_number),
    .tick(tick),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == 200) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // clk, the chip's csr clock and csr_phase
  initial begin : clocks
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("parity=%d", parity));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period))
      period = 6.4;
    quarter = period / 4.0;
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    csr_clock = parity[0];
    csr_phase = ~parity[0];
    configured = 1;
    forever begin
      #(2.0 * quarter);
      clk = 1'b1;
      csr_clock = ~csr_clock;
      cycle = cycle + 1;
      #(quarter);
      csr_phase = ~csr_clock;
      #(quarter);
      clk = 1'b0;
    end
  end

  // inputs change a quarter into each cycle, and outputs are sampled at three quarters
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(quarter);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target)
      wait_cycles(1);
  endtask

  task automatic csr_edge;
    @(posedge csr_clock);
    #(quarter);
  endtask

  task automatic csr_sample;
    #(6.0 * quarter);
  endtask

  task automatic csr_cycles(input int count);
    repeat (count) csr_edge();
  endtask

  // descriptor traffic and verdict scoreboard

  typedef struct packed {
    bit [31:0] desc;
    bit [3:0] expect_reason;
    bit [31:0] cycle;
  } entry_t;

  // arrays of queues have power-of-two sizes and exact-width indices, because Verilator loses the contents
  // of a queue that is reached through an index that could fall outside its array
  entry_t source[16][$];
  entry_t pending[16][$];
  int lane_idle_percent = 0;
  bit [5:0] lane_label[LANES];

  int stream_kind[STREAMS];
  int stream_lane[STREAMS];
  bit stream_used[STREAMS];

  // reference state of every stream
  bit [15:0] model_e[STREAMS];
  bit model_a[STREAMS];
  bit [14:0] model_h[STREAMS];
  bit [3:0] model_age[STREAMS];
  bit model_flag[STREAMS];
  bit model_passed_once[STREAMS];
  bit [27:0] verdict_passed[STREAMS];
  bit [27:0] verdict_discarded[STREAMS];
  bit [27:0] read_passed[STREAMS];
  bit [27:0] read_discarded[STREAMS];
  bit [15:0] generator_next[STREAMS];
  bit [31:0] state_log[STREAMS][$];
  bit log_states = 0;

  // passed sequence numbers since each stream's restart
  int restart_epoch[STREAMS];
  int passed_epoch[int];
  int pair_copies[int];
  int pair_passes[int];
  int pair_count[STREAMS];
  int pair_run[STREAMS];
  bit [15:0] pair_last[STREAMS];

  // sweep visits under load, seen as the take-any that follows a timeout
  bit visit_pending[STREAMS];
  int visit_index[STREAMS];
  int visits_seen = 0;
  int visit_last_cycle = 0;
  bit pair_visited[STREAMS];
  bit [15:0] pair_visit_number[STREAMS];

  int reason_seen[8];
  int retired = 0;
  int window_start = -1;
  int window_end = -1;
  int window_retired = 0;
  int latency_max = 0;

  // register model
  bit [31:0] model_config;
  bit [31:0] model_threshold;
  bit [31:0] model_irq_enable;
  bit [31:0] model_seq_data;
  bit [1:0] model_irq_status;
  int unsigned model_latent_events;
  int unsigned model_overruns;

  // core reset tracking
  bit core_in_reset = 1;
  int core_release_cycle = 0;

  // sequence generator
  typedef struct packed {
    bit [7:0] stream;
    bit [15:0] number;
    bit [31:0] cycle;
  } sequence_t;

  sequence_t seq_expect[$];
  int seq_source[$];
  int seq_idle_percent = 0;
  bit [15:0] seq_next[256];
  bit seq_ready_seen = 0;
  int seq_first_accept = -1;
  bit seq_command_pending = 0;
  bit seq_command_taken = 0;
  bit seq_command_write = 0;
  int seq_command_stream = 0;
  bit [15:0] seq_command_data = 0;
  bit [15:0] seq_read_value = 0;

  function automatic bit [31:0] model_word0(int handle);
    return {model_e[handle], model_a[handle], model_h[handle]};
  endfunction

  function automatic void reset_stream_model(int handle);
    model_e[handle] = 16'd0;
    model_a[handle] = 1'b1;
    model_h[handle] = 15'd0;
    model_age[handle] = 4'd0;
    model_flag[handle] = 1'b0;
    model_passed_once[handle] = 1'b0;
    verdict_passed[handle] = 28'd0;
    verdict_discarded[handle] = 28'd0;
    read_passed[handle] = 28'd0;
    read_discarded[handle] = 28'd0;
    restart_epoch[handle] = restart_epoch[handle] + 1;
    pair_count[handle] = 0;
    pair_run[handle] = 0;
    visit_pending[handle] = 1'b0;
    visit_index[handle] = -1;
    pair_visited[handle] = 1'b0;
    state_log[handle[9:0]].delete();
  endfunction

  function automatic void register_reset;
    model_config = 32'h0000_000f;
    model_threshold = 32'h0000_0010;
    model_irq_enable = 32'd0;
    model_seq_data = 32'd0;
    model_irq_status = 2'd0;
    model_latent_events = 0;
    model_overruns = 0;
  endfunction

  function automatic void core_reset_model;
    for (int handle = 0; handle < STREAMS; handle++)
      reset_stream_model(handle);
    passed_epoch.delete();
    pair_copies.delete();
    pair_passes.delete();
    for (int lane = 0; lane < LANES; lane++)
      pending[lane[3:0]].delete();
    for (int handle = 0; handle < STREAMS; handle++)
      stream_lane[handle] = -1;
    for (int reason = 0; reason < 8; reason++)
      reason_seen[reason] = 0;
    for (int stream = 0; stream < 256; stream++)
      seq_next[stream] = 16'd0;
    seq_expect.delete();
    seq_ready_seen = 0;
    seq_first_accept = -1;
    seq_command_pending = 0;
    seq_command_taken = 0;
    register_reset();
  endfunction

  function automatic bit [27:0] stream_passed(int handle);
    return verdict_passed[handle] - read_passed[handle];
  endfunction

  function automatic bit [27:0] stream_discarded(int handle);
    return verdict_discarded[handle] - read_discarded[handle];
  endfunction

  function automatic void model_pass(int handle);
    model_age[handle] = model_config[3:0];
    model_passed_once[handle] = 1'b1;
  endfunction

  // recovery rules, applied in the order of a stream's own lane
  function automatic int model_update(int handle, bit [15:0] number);
    bit [15:0] difference;
    int distance;
    if (model_a[handle]) begin
      model_e[handle] = number + 16'd1;
      model_h[handle] = 15'd0;
      model_a[handle] = 1'b0;
      model_pass(handle);
      return 4;
    end
    difference = number - (model_e[handle] - 16'd1);
    distance = $signed(difference);
    if (distance >= 1 && distance <= 15) begin
      model_h[handle] = (model_h[handle] << distance) | (32'd1 << (distance - 1));
      model_e[handle] = number + 16'd1;
      model_pass(handle);
      return distance == 1 ? 0 : 1;
    end
    if (distance == 0)
      return 6;
    if (distance >= -15 && distance <= -1) begin
      if (model_h[handle][-distance - 1])
        return 7;
      model_h[handle][-distance - 1] = 1'b1;
      model_pass(handle);
      return 2;
    end
    model_e[handle] = number + 16'd1;
    model_h[handle] = 15'd0;
    model_pass(handle);
    return 3;
  endfunction

  function automatic void model_visit(int handle);
    if (model_age[handle] != 4'd0) begin
      model_age[handle] = model_age[handle] - 4'd1;
      if (model_age[handle] == 4'd0) begin
        model_a[handle] = 1'b1;
        model_h[handle] = 15'd0;
      end
    end
  endfunction

  // timeout and latent-error visit of every row, applied when the unit is idle
  function automatic void sweep_model;
    bit [27:0] passed;
    bit [27:0] discarded;
    bit [27:0] difference;
    for (int handle = 0; handle < STREAMS; handle++) begin
      if (model_age[handle] != 4'd0) begin
        model_age[handle] = model_age[handle] - 4'd1;
        if (model_age[handle] == 4'd0) begin
          model_a[handle] = 1'b1;
          model_h[handle] = 15'd0;
        end
      end
      passed = stream_passed(handle);
      discarded = stream_discarded(handle);
      difference = passed > discarded ? passed - discarded : discarded - passed;
      if (!model_flag[handle] && difference > model_threshold[27:0]) begin
        model_flag[handle] = 1'b1;
        model_latent_events++;
        model_irq_status[0] = 1'b1;
      end
    end
  endfunction

  function automatic void judge(int lane, entry_t entry, int reason, bit discard);
    int handle;
    bit [15:0] number;
    int key;
    int expected;
    handle = entry.desc[31:22];
    number = entry.desc[21:6];
    key = handle * 65536 + number;
    if (discard != (reason >= 6))
      fail($sformatf("lane %0d: verd_discard %0d with reason %0d", lane, discard, reason));
    reason_seen[reason]++;
    if (entry.expect_reason != NONE && reason != entry.expect_reason)
      fail($sformatf("lane %0d stream %0d seq %0d: reason %0d, the case expects %0d", lane, handle, number, reason,
                     entry.expect_reason));
    if (cycle < core_release_cycle + 256) begin
      if (reason != 5)
        fail($sformatf("lane %0d stream %0d: reason %0d %0d cycles after the core reset, before any bank can have initialized",
                       lane, handle, reason, cycle - core_release_cycle));
      return;
    end
    if (reason == 5) begin
      if (entry.cycle >= core_release_cycle + 300)
        fail($sformatf("lane %0d stream %0d: not initialized, accepted %0d cycles after the core reset", lane, handle,
                       entry.cycle - core_release_cycle));
      return;
    end
    stream_used[handle] = 1'b1;
    if (discard)
      verdict_discarded[handle] = verdict_discarded[handle] + 28'd1;
    else begin
      verdict_passed[handle] = verdict_passed[handle] + 28'd1;
      model_passed_once[handle] = 1'b1;
    end

    case (stream_kind[handle])
      KIND_EXACT: begin
        if (visit_pending[handle] && reason == 4 && !model_a[handle]) begin
          visit_pending[handle] = 1'b0;
          visit_index[handle] = state_log[handle[9:0]].size();
          visits_seen++;
          visit_last_cycle = cycle;
          model_visit(handle);
        end
        expected = model_update(handle, number);
        if (expected != reason)
          fail($sformatf("lane %0d stream %0d seq %0d: reason %0d, the recovery rules give %0d", lane, handle, number,
                         reason, expected));
        if (discard) begin
          if (!passed_epoch.exists(key) || passed_epoch[key] != restart_epoch[handle])
            fail($sformatf("lane %0d stream %0d seq %0d: discarded, but that number has not passed since the restart",
                           lane, handle, number));
        end else begin
          if (reason == 3 || reason == 4)
            restart_epoch[handle] = restart_epoch[handle] + 1;
          passed_epoch[key] = restart_epoch[handle];
        end
        if (log_states)
          state_log[handle[9:0]].push_back(model_word0(handle));
      end
      KIND_PAIRED: begin
        if (!pair_copies.exists(key)) begin
          pair_copies[key] = 0;
          pair_passes[key] = 0;
        end
        pair_copies[key] = pair_copies[key] + 1;
        if (!discard) begin
          if (reason == 4 && visit_pending[handle] && pair_count[handle] != 0) begin
            visit_pending[handle] = 1'b0;
            pair_visited[handle] = 1'b1;
            pair_visit_number[handle] = number;
            visits_seen++;
            visit_last_cycle = cycle;
          end
          pair_passes[key] = pair_passes[key] + 1;
          // a timeout between the two copies restarts the window, so the lagging lane's copies pass again
          if (pair_passes[key] > 1 && !(pair_visited[handle] && 16'(number - pair_visit_number[handle]) < 16'd16))
            fail($sformatf("paired stream %0d seq %0d passed twice", handle, number));
          if (!(reason == 0 || (reason == 4 && (pair_count[handle] == 0 || (pair_visited[handle] && pair_visit_number[handle] == number)))))
            fail($sformatf("paired stream %0d seq %0d passed with reason %0d", handle, number, reason));
          pair_count[handle] = pair_count[handle] + 1;
          pair_run[handle] = reason == 4 ? 1 : pair_run[handle] + 1;
          pair_last[handle] = number;
        end
        if (pair_copies[key] == 2 && pair_passes[key] == 0)
          fail($sformatf("both copies of paired stream %0d seq %0d were discarded", handle, number));
      end
      default: begin
        if (discard)
          fail($sformatf("lane %0d stream %0d seq %0d: a first copy was discarded (reason %0d)", lane, handle, number,
                         reason));
      end
    endcase
  endfunction

  function automatic void accept_descriptor(int lane);
    entry_t entry;
    int handle;
    if (pending[lane[3:0]].size() >= DEPTH)
      fail($sformatf("lane %0d accepted a descriptor with %0d outstanding", lane, pending[lane[3:0]].size()));
    entry = source[lane[3:0]].pop_front();
    entry.cycle = cycle;
    pending[lane[3:0]].push_back(entry);
    handle = entry.desc[31:22];
    if (stream_kind[handle] == KIND_EXACT) begin
      if (stream_lane[handle] < 0)
        stream_lane[handle] = lane;
      else if (stream_lane[handle] != lane)
        fail($sformatf("bench: single-lane stream %0d offered on lanes %0d and %0d", handle, stream_lane[handle], lane));
    end
  endfunction

  function automatic void take_verdict(int lane);
    entry_t entry;
    bit [4:0] port;
    bit tag;
    bit [2:0] reason;
    bit discard;
    int latency;
    port = verd_port[5*lane +: 5];
    tag = verd_tag[lane];
    reason = verd_reason[3*lane +: 3];
    discard = verd_discard[lane];
    if ($isunknown({port, tag, reason, discard})) begin
      fail($sformatf("lane %0d: unknown verdict fields", lane));
      return;
    end
    if (pending[lane[3:0]].size() == 0) begin
      fail($sformatf("lane %0d: verdict without an outstanding descriptor", lane));
      return;
    end
    entry = pending[lane[3:0]].pop_front();
    if (port != entry.desc[5:1] || tag != entry.desc[0])
      fail($sformatf("lane %0d: verdict carries port %0d tag %0d, the oldest descriptor has port %0d tag %0d", lane, port,
                     tag, entry.desc[5:1], entry.desc[0]));
    latency = cycle - entry.cycle;
    if (latency > latency_max)
      latency_max = latency;
    retired++;
    if (window_start >= 0 && cycle >= window_start && cycle < window_end)
      window_retired++;
    judge(lane, entry, reason, discard);
  endfunction

  function automatic void sequence_sample(bit core_blocked);
    sequence_t expected;
    int stream;
    if (seq_req_valid && seq_req_ready === 1'b1 && !core_blocked) begin
      stream = seq_source.pop_front();
      expected.stream = stream;
      expected.number = seq_next[stream];
      expected.cycle = cycle + 4;
      seq_next[stream] = seq_next[stream] + 16'd1;
      seq_expect.push_back(expected);
      if (seq_first_accept < 0) begin
        seq_first_accept = cycle;
        if (cycle < core_release_cycle + 256)
          fail($sformatf("sequence request accepted %0d cycles after the core reset, before the generator can be initialized",
                         cycle - core_release_cycle));
      end
    end
    if (seq_rsp_valid === 1'b1) begin
      if (seq_expect.size() == 0)
        fail("sequence response without a request");
      else begin
        expected = seq_expect.pop_front();
        if (cycle != expected.cycle || seq_rsp_stream !== expected.stream || seq_rsp_number !== expected.number)
          fail($sformatf("sequence response stream %0d number %0d in cycle %0d, expected stream %0d number %0d in cycle %0d",
                         seq_rsp_stream, seq_rsp_number, cycle, expected.stream, expected.number, expected.cycle));
      end
    end else if (seq_rsp_valid !== 1'b0 && !core_blocked)
      fail("seq_rsp_valid unknown");
    if (seq_expect.size() != 0 && cycle > seq_expect[0].cycle) begin
      fail($sformatf("sequence response for stream %0d missing in cycle %0d", seq_expect[0].stream, seq_expect[0].cycle));
      void'(seq_expect.pop_front());
    end

    // seq_req_ready falls once for each sequence command
    if (!core_blocked && seq_ready_seen && seq_req_ready !== 1'b1) begin
      if (seq_command_pending && !seq_command_taken) begin
        seq_command_taken = 1;
        if (seq_command_write)
          seq_next[seq_command_stream] = seq_command_data;
        else
          seq_read_value = seq_next[seq_command_stream];
      end else
        fail("seq_req_ready low without a sequence command");
    end
    if (!core_blocked && seq_req_ready === 1'b1)
      seq_ready_seen = 1;
    if (!core_blocked && !seq_ready_seen && cycle == core_release_cycle + 302)
      fail("seq_req_ready still low 300 cycles after the core reset");
  endfunction

  function automatic void sample_outputs;
    bit core_blocked;
    if (rst_n !== 1'b1) begin
      if (!core_in_reset)
        core_reset_model();
      core_in_reset = 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
    end
    core_blocked = core_in_reset || cycle < core_release_cycle + 3;

    if (core_in_reset) begin
      if (verd_valid !== '0)
        fail("verd_valid high while the core domain is in reset");
      if (seq_rsp_valid !== 1'b0)
        fail("seq_rsp_valid high while the core domain is in reset");
    end
    if (core_blocked) begin
      if (desc_ready !== '0)
        fail($sformatf("desc_ready %h while the core domain is in reset or within three cycles of its release", desc_ready));
      if (seq_req_ready !== 1'b0)
        fail("seq_req_ready high while the core domain is in reset or within three cycles of its release");
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_blocked && desc_valid[lane] && desc_ready[lane] === 1'b1)
        accept_descriptor(lane);
      if (!core_blocked && cycle >= core_release_cycle + 6 && desc_ready[lane] !== 1'b1 && pending[lane[3:0]].size() <= DEPTH - 4)
        fail($sformatf("lane %0d: desc_ready low with only %0d outstanding", lane, pending[lane[3:0]].size()));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (verd_valid[lane] === 1'b1 && !core_in_reset)
        take_verdict(lane);
      else if (verd_valid[lane] !== 1'b0 && !core_in_reset)
        fail($sformatf("lane %0d: verd_valid unknown", lane));
    end
    sequence_sample(core_blocked);
  endfunction

  function automatic void drive_inputs;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!desc_valid[lane] || source[lane[3:0]].size() == 0 || source[lane[3:0]][0].desc != desc_data[32*lane +: 32]) begin
        if (source[lane[3:0]].size() != 0 && (lane_idle_percent == 0 || random_below(100) >= lane_idle_percent)) begin
          desc_valid[lane] = 1'b1;
          desc_data[32*lane +: 32] = source[lane[3:0]][0].desc;
        end else begin
          desc_valid[lane] = 1'b0;
          desc_data[32*lane +: 32] = 32'd0;
        end
      end
    end
    if (!seq_req_valid || seq_source.size() == 0 || seq_source[0] != seq_req_stream) begin
      if (seq_source.size() != 0 && (seq_idle_percent == 0 || random_below(100) >= seq_idle_percent)) begin
        seq_req_valid = 1'b1;
        seq_req_stream = seq_source[0];
      end else begin
        seq_req_valid = 1'b0;
        seq_req_stream = 8'd0;
      end
    end
  endfunction

  initial begin : engine
    wait (configured);
    for (int handle = 0; handle < STREAMS; handle++) begin
      stream_kind[handle] = KIND_EXACT;
      stream_lane[handle] = -1;
      restart_epoch[handle] = 0;
    end
    core_reset_model();
    forever begin
      @(posedge clk);
      #(quarter);
      drive_inputs();
      #(2.0 * quarter);
      sample_outputs();
    end
  end

  function automatic bit [31:0] make_desc(int lane, int handle, bit [15:0] number);
    bit [31:0] desc;
    desc = {handle[9:0], number, lane_label[lane]};
    lane_label[lane] = lane_label[lane] + 6'd1;
    return desc;
  endfunction

  function automatic void offer(int lane, int handle, bit [15:0] number, int expect_reason);
    entry_t entry;
    entry.desc = make_desc(lane, handle, number);
    entry.expect_reason = expect_reason;
    entry.cycle = 0;
    source[lane[3:0]].push_back(entry);
  endfunction

  function automatic bit lanes_idle;
    for (int lane = 0; lane < LANES; lane++)
      if (source[lane[3:0]].size() != 0 || pending[lane[3:0]].size() != 0)
        return 0;
    return seq_source.size() == 0 && seq_expect.size() == 0;
  endfunction

  task automatic drain(input int limit = 5000);
    int start;
    start = cycle;
    while (!lanes_idle() && cycle < start + limit)
      wait_cycles(1);
    if (!lanes_idle()) begin
      for (int lane = 0; lane < LANES; lane++)
        if (source[lane[3:0]].size() != 0 || pending[lane[3:0]].size() != 0)
          fail($sformatf("lane %0d: %0d descriptors not accepted and %0d verdicts missing after %0d cycles", lane,
                         source[lane[3:0]].size(), pending[lane[3:0]].size(), limit));
      if (seq_source.size() != 0 || seq_expect.size() != 0)
        fail($sformatf("%0d sequence requests not accepted and %0d responses missing", seq_source.size(), seq_expect.size()));
    end
    wait_cycles(4);
  endtask

  // AXI4-Lite master on the chip's csr clock


  // one access at a time, run by the master process below
  bit access_pending = 0;
  bit access_write;
  bit [15:0] access_write_address;
  bit [31:0] access_write_data;
  bit [3:0] access_strobes;
  bit access_read;
  bit [15:0] access_read_address;
  int access_address_delay;
  int access_data_delay;
  int access_response_delay;
  bit [1:0] access_write_response;
  bit [1:0] access_read_response;
  bit [31:0] access_read_data;
  bit access_abandoned;
  int access_taken_cycle;
  int access_valid_cycle;
  int access_answer_cycle;

  task automatic axi_transfer(input bit do_write, input bit [15:0] write_address, input bit [31:0] write_data,
                              input bit [3:0] strobes, input bit do_read, input bit [15:0] read_address,
                              input int address_delay, input int data_delay, input int response_delay,
                              output bit [1:0] write_response, output bit [1:0] read_response,
                              output bit [31:0] read_data, output bit abandoned);
    access_write = do_write;
    access_write_address = write_address;
    access_write_data = write_data;
    access_strobes = strobes;
    access_read = do_read;
    access_read_address = read_address;
    access_address_delay = address_delay;
    access_data_delay = data_delay;
    access_response_delay = response_delay;
    access_pending = 1;
    wait (!access_pending);
    write_response = access_write_response;
    read_response = access_read_response;
    read_data = access_read_data;
    abandoned = access_abandoned;
  endtask

  initial begin : axi_master
    int count;
    int write_wait;
    int read_wait;
    bit address_done;
    bit data_done;
    bit write_done;
    bit read_address_done;
    bit read_done;
    wait (configured);
    forever begin
      wait (access_pending);
      address_done = !access_write;
      data_done = !access_write;
      write_done = !access_write;
      read_address_done = !access_read;
      read_done = !access_read;
      access_write_response = 2'd3;
      access_read_response = 2'd3;
      access_read_data = 32'hdead_beef;
      access_abandoned = 0;
      access_taken_cycle = -1;
      access_valid_cycle = -1;
      access_answer_cycle = -1;
      count = 0;
      write_wait = 0;
      read_wait = 0;
      csr_edge();
      while (!(write_done && read_done)) begin
        s_axi_awvalid = !address_done && count >= access_address_delay;
        s_axi_awaddr = access_write_address;
        s_axi_wvalid = !data_done && count >= access_data_delay;
        s_axi_wdata = access_write_data;
        s_axi_wstrb = access_strobes;
        s_axi_bready = !write_done && address_done && data_done && write_wait >= access_response_delay;
        s_axi_arvalid = !read_address_done && count >= access_address_delay;
        s_axi_araddr = access_read_address;
        s_axi_rready = !read_done && read_address_done && read_wait >= access_response_delay;
        csr_sample();
        if (csr_rst_n !== 1'b1) begin
          access_abandoned = 1;
          break;
        end
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          access_write_response = s_axi_bresp;
          access_answer_cycle = cycle;
          write_done = 1;
        end else if (address_done && data_done && !write_done)
          write_wait++;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          access_read_response = s_axi_rresp;
          access_read_data = s_axi_rdata;
          access_answer_cycle = cycle;
          read_done = 1;
        end else if (read_address_done && !read_done)
          read_wait++;
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_done = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_done = 1;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          read_address_done = 1;
        if (access_taken_cycle < 0 && address_done && data_done && read_address_done)
          access_taken_cycle = cycle;
        count++;
        if (write_wait > 300 + access_response_delay || read_wait > 300 + access_response_delay ||
            count > 400 + access_address_delay + access_data_delay) begin
          fail($sformatf("access not answered within 300 CSR cycles (write %h, read %h)", access_write_address,
                         access_read_address));
          access_abandoned = 1;
          break;
        end
        csr_edge();
      end
      if (access_abandoned)
        csr_edge();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_awaddr = 16'd0;
      s_axi_araddr = 16'd0;
      s_axi_wdata = 32'd0;
      s_axi_wstrb = 4'd0;
      access_pending = 0;
    end
  end

  function automatic bit [31:0] strobe_mask(bit [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic void note_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] mask;
    mask = strobe_mask(strobes);
    case (address & 16'hfffc)
      REG_CONFIG: model_config = ((model_config & ~mask) | (data & mask)) & 32'h0000_000f;
      REG_THRESHOLD: model_threshold = ((model_threshold & ~mask) | (data & mask)) & 32'h0fff_ffff;
      REG_IRQ_STATUS: model_irq_status = model_irq_status & ~(data[1:0] & mask[1:0]);
      REG_IRQ_ENABLE: model_irq_enable = ((model_irq_enable & ~mask) | (data & mask)) & 32'h0000_0003;
      REG_SEQ_DATA: model_seq_data = ((model_seq_data & ~mask) | (data & mask)) & 32'h0000_ffff;
      default: ;
    endcase
  endfunction

  task automatic csr_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobes = 4'hf,
                           input bit [1:0] expected = OKAY, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0);
    bit [1:0] response;
    bit [1:0] unused_response;
    bit [31:0] unused_data;
    bit abandoned;
    axi_transfer(1, address, data, strobes, 0, 16'd0, address_delay, data_delay, response_delay, response, unused_response,
                 unused_data, abandoned);
    if (abandoned)
      return;
    if (response !== expected)
      fail($sformatf("write of %h to %h (taken at the end of cycle %0d, answered at the end of %0d): response %0d, expected %0d",
                     data, address, access_taken_cycle, access_answer_cycle, response, expected));
    if (response === OKAY)
      note_write(address, data, strobes);
  endtask

  task automatic csr_read(input bit [15:0] address, output bit [31:0] data, input bit [1:0] expected = OKAY,
                          input int address_delay = 0, input int response_delay = 0);
    bit [1:0] response;
    bit [1:0] unused_response;
    bit abandoned;
    axi_transfer(0, 16'd0, 32'd0, 4'd0, 1, address, address_delay, 0, response_delay, unused_response, response, data,
                 abandoned);
    if (abandoned)
      return;
    if (response !== expected)
      fail($sformatf("read of %h (taken at the end of cycle %0d, answered at the end of %0d): response %0d data %h, expected %0d",
                     address, access_taken_cycle, access_answer_cycle, response, data, expected));
    if (response === SLVERR && data !== 32'd0)
      fail($sformatf("read of %h: SLVERR with data %h", address, data));
  endtask

  // a read taken at or before the second clk edge after rst_n rises is refused, a later one is answered
  task automatic csr_read_after_core_reset(input bit [15:0] address, input bit [31:0] expected);
    bit [1:0] response;
    bit [1:0] unused_response;
    bit [31:0] data;
    bit abandoned;
    bit early;
    axi_transfer(0, 16'd0, 32'd0, 4'd0, 1, address, 0, 0, 0, unused_response, response, data, abandoned);
    early = access_taken_cycle <= core_release_cycle + 1;
    if (abandoned)
      fail($sformatf("read of %h abandoned", address));
    else if (early ? (response !== SLVERR || data !== 32'd0) : (response !== OKAY || data !== expected))
      fail($sformatf("read of %h taken at the end of cycle %0d, rst_n high from cycle %0d: response %0d data %h",
                     address, access_taken_cycle, core_release_cycle, response, data));
  endtask

  task automatic csr_expect(input bit [15:0] address, input bit [31:0] expected);
    bit [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  function automatic bit [31:0] register_expected(bit [15:0] address);
    case (address & 16'hfffc)
      REG_ID: return 32'h4652_4552;
      REG_CONFIG: return model_config;
      REG_THRESHOLD: return model_threshold;
      REG_IRQ_STATUS: return {30'd0, model_irq_status};
      REG_IRQ_ENABLE: return model_irq_enable;
      REG_LATENT_EVENTS: return model_latent_events;
      REG_TICK_OVERRUNS: return model_overruns;
      REG_SEQ_DATA: return model_seq_data;
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_registers;
    bit [15:0] list[8];
    list = '{REG_ID, REG_CONFIG, REG_THRESHOLD, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LATENT_EVENTS, REG_TICK_OVERRUNS,
             REG_SEQ_DATA};
    foreach (list[index])
      csr_expect(list[index], register_expected(list[index]));
  endtask

  task automatic check_reason_counts;
    for (int reason = 0; reason < 8; reason++)
      csr_expect(REG_REASON_COUNT + 16'(4 * reason), reason_seen[reason]);
  endtask

  // stream commands
  task automatic stream_command(input int command, input int handle, output bit [31:0] word0, output bit [31:0] word1,
                                output bit [31:0] word2);
    csr_write(REG_STREAM_CMD, {18'd0, command[1:0], 2'd0, handle[9:0]});
    word0 = 32'd0;
    word1 = 32'd0;
    word2 = 32'd0;
    if (command == 2) begin
      model_a[handle] = 1'b1;
      model_h[handle] = 15'd0;
      return;
    end
    csr_read(REG_STREAM_WORD0, word0);
    csr_read(REG_STREAM_WORD1, word1);
    csr_read(REG_STREAM_WORD2, word2);
    if (command == 1) begin
      read_passed[handle] = read_passed[handle] + word1[27:0];
      read_discarded[handle] = read_discarded[handle] + word2[27:0];
      model_flag[handle] = 1'b0;
    end
  endtask

  // the three words of a stream against the model, with an exact age only on an idle unit
  task automatic check_stream(input int handle, input bit exact_age);
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] word2;
    bit [31:0] expected0;
    bit [3:0] age;
    stream_command(0, handle, word0, word1, word2);
    if (stream_kind[handle] == KIND_PAIRED) begin
      if (pair_count[handle] == 0)
        expected0 = WORD0_INITIAL;
      else
        expected0 = {pair_last[handle] + 16'd1, 1'b0, 15'((32'd1 << (pair_run[handle] > 16 ? 15 : pair_run[handle] - 1)) - 1)};
    end else
      expected0 = model_word0(handle);
    if (stream_kind[handle] != KIND_UNIQUE && word0 !== expected0)
      fail($sformatf("stream %0d: word 0 %h, expected %h", handle, word0, expected0));
    if (word1[27:0] !== stream_passed(handle))
      fail($sformatf("stream %0d: passed count %0d, %0d passes seen", handle, word1[27:0], stream_passed(handle)));
    if (word2[27:0] !== stream_discarded(handle))
      fail($sformatf("stream %0d: discarded count %0d, %0d discards seen", handle, word2[27:0], stream_discarded(handle)));
    if (word2[28] !== model_flag[handle])
      fail($sformatf("stream %0d: latent error flag %0d, expected %0d", handle, word2[28], model_flag[handle]));
    age = word1[31:28];
    if (stream_kind[handle] == KIND_EXACT && exact_age) begin
      if (age != model_age[handle])
        fail($sformatf("stream %0d: age %0d, expected %0d", handle, age, model_age[handle]));
    end else if (model_passed_once[handle] || pair_count[handle] != 0) begin
      if (age != model_config[3:0] && age != model_config[3:0] - 4'd1)
        fail($sformatf("stream %0d: age %0d after one sweep, expected %0d or %0d", handle, age, model_config[3:0],
                       model_config[3:0] - 4'd1));
    end else if (age != 4'd0)
      fail($sformatf("stream %0d: age %0d without a pass", handle, age));
  endtask

  task automatic check_used_streams(input bit exact_age, input int limit = 200);
    int checked;
    checked = 0;
    for (int handle = 0; handle < STREAMS && checked < limit; handle++)
      if (stream_used[handle]) begin
        check_stream(handle, exact_age);
        checked++;
      end
  endtask

  // sequence commands
  task automatic seq_command(input bit write, input int stream, input bit [15:0] data, input bit [3:0] strobes = 4'hf,
                             input bit [1:0] expected = OKAY);
    bit [31:0] word;
    if (write)
      csr_write(REG_SEQ_DATA, {16'd0, data});
    seq_command_pending = strobes == 4'hf && expected == OKAY;
    seq_command_taken = 0;
    seq_command_write = write;
    seq_command_stream = stream;
    seq_command_data = data;
    csr_write(REG_SEQ_CMD, {15'd0, write, 8'd0, stream[7:0]}, strobes, expected);
    if (seq_command_pending && !seq_command_taken)
      fail($sformatf("sequence command on stream %0d answered without a cycle of seq_req_ready low", stream));
    seq_command_pending = 0;
    if (!write && expected == OKAY && strobes == 4'hf) begin
      csr_read(REG_SEQ_DATA, word);
      if (word[15:0] !== seq_read_value)
        fail($sformatf("sequence read of stream %0d gives %0d, expected %0d", stream, word[15:0], seq_read_value));
      model_seq_data = {16'd0, seq_read_value};
    end
  endtask

  // protocol checks on the CSR side

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_held = 0;
  bit r_held = 0;
  bit [1:0] b_held_response;
  bit [1:0] r_held_response;
  bit [31:0] r_held_data;
  bit csr_in_reset = 1;
  int csr_since_release = 0;

  initial begin : axi_monitor
    wait (configured);
    forever begin
      csr_edge();
      csr_sample();
      if (csr_rst_n !== 1'b1) begin
        csr_in_reset = 1;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_held = 0;
        r_held = 0;
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'd0)
          fail("AXI ready, response valid or irq high while the CSR domain is in reset");
        continue;
      end
      if (csr_in_reset) begin
        csr_in_reset = 0;
        csr_since_release = 0;
      end
      csr_since_release++;
      if (csr_since_release <= 3 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'd0)
        fail("AXI ready within three CSR cycles of the CSR reset release");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("unknown AXI handshake or irq");

      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_response))
        fail("BVALID or BRESP changed before BREADY");
      if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_response || s_axi_rdata !== r_held_data))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      b_held_response = s_axi_bresp;
      r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      r_held_response = s_axi_rresp;
      r_held_data = s_axi_rdata;

      if (s_axi_bvalid === 1'b1 && (aw_count <= b_count || w_count <= b_count))
        fail("BVALID without an outstanding write");
      if (s_axi_rvalid === 1'b1 && ar_count <= r_count)
        fail("RVALID without an outstanding read");
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        if (aw_count > b_count)
          fail("write address taken before the previous write response");
        aw_count++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        if (w_count > b_count)
          fail("write data taken before the previous write response");
        w_count++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        if (ar_count > r_count)
          fail("read address taken before the previous read response");
        ar_count++;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        b_count++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        r_count++;
    end
  end

  // the CSR side may change only on rising edges of the chip's csr clock
  initial begin : csr_edge_check
    bit [42:0] now;
    bit [42:0] previous;
    bit reset_before;
    wait (configured);
    reset_before = 0;
    forever begin
      @(posedge clk);
      #(3.0 * quarter);
      now = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata,
             irq};
      if (csr_rst_n === 1'b1 && reset_before && csr_clock == 1'b0 && now !== previous)
        fail("AXI outputs or irq changed on a clk edge that is not an edge of the CSR clock");
      if (access_pending && access_valid_cycle < 0 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
        access_valid_cycle = cycle;
      previous = now;
      reset_before = csr_rst_n === 1'b1;
    end
  end

  // resets and ticks

  task automatic core_reset(input int length = 4);
    @(posedge clk);
    #(quarter);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(quarter);
    rst_n = 1'b1;
  endtask

  task automatic csr_reset(input int length = 8);
    @(posedge clk);
    #(quarter);
    csr_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(quarter);
    csr_rst_n = 1'b1;
  endtask

  task automatic wait_initialized;
    wait_cycles(1);
    wait_until_cycle(core_release_cycle + 300);
  endtask

  task automatic pulse_tick;
    @(posedge clk);
    #(quarter);
    tick = 1'b1;
    @(posedge clk);
    #(quarter);
    tick = 1'b0;
  endtask

  task automatic wait_sweep_done(input int limit);
    bit [31:0] status;
    int start;
    start = cycle;
    status = 32'd2;
    while (status[1] && cycle < start + limit)
      csr_read(REG_STATUS, status);
    if (status[1])
      fail($sformatf("STATUS.SWEEP_BUSY still 1 after %0d cycles", limit));
  endtask

  // tick on an idle unit, then the sweep's effect on the model
  task automatic idle_tick;
    bit [31:0] status;
    pulse_tick();
    wait_cycles(12);
    csr_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail("STATUS.SWEEP_BUSY not set 12 cycles after a tick");
    wait_sweep_done(3000);
    sweep_model();
  endtask

  task automatic check_irq(input bit expected);
    csr_cycles(3);
    if (irq !== expected)
      fail($sformatf("irq %b, expected %b (IRQ_STATUS %b, IRQ_ENABLE %b)", irq, expected, model_irq_status,
                     model_irq_enable[1:0]));
  endtask

  task automatic power_on;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // traffic generators

  int traffic_mode = 0;
  bit traffic_on = 0;

  function automatic int exact_handle(int lane, int bank);
    return (lane * 4) + bank;
  endfunction

  function automatic int paired_handle(int pair, int bank);
    return ((LANES + pair) * 4) + bank;
  endfunction

  function automatic bit [15:0] pattern_number(int handle);
    int pick;
    bit [15:0] number;
    bit [15:0] next;
    pick = random_below(100);
    next = generator_next[handle];
    if (pick < 70)
      number = next;
    else if (pick < 78)
      number = next + 16'(1 + random_below(14));
    else if (pick < 84)
      return next - 16'd1;
    else if (pick < 90)
      return next - 16'(2 + random_below(14));
    else if (pick < 94)
      number = next + 16'(15 + random_below(30000));
    else if (pick < 97)
      number = next - 16'(17 + random_below(200));
    else
      number = 16'd0;
    generator_next[handle] = number + 16'd1;
    return number;
  endfunction

  // four descriptors per lane, which cover the four banks in balanced rounds
  function automatic void add_round;
    int order[4];
    int swap;
    int other;
    int handle;
    bit pair_round[(LANES+1)/2];
    int pair_bank[(LANES+1)/2];
    bit [15:0] pair_number[(LANES+1)/2];
    for (int pair = 0; pair < LANES / 2; pair++) begin
      pair_round[pair] = random_below(2);
      pair_bank[pair] = random_below(4);
      pair_number[pair] = generator_next[paired_handle(pair, pair_bank[pair])];
      if (pair_round[pair] && traffic_mode == 0)
        generator_next[paired_handle(pair, pair_bank[pair])] = pair_number[pair] + 16'd1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 4; index++)
        order[index] = index;
      for (int index = 3; index > 0; index--) begin
        other = random_below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < 4; index++) begin
        case (traffic_mode)
          0: begin
            if (lane / 2 < LANES / 2 && pair_round[lane / 2] && order[index] == pair_bank[lane / 2])
              offer(lane, paired_handle(lane / 2, order[index]), pair_number[lane / 2], NONE);
            else begin
              handle = exact_handle(lane, order[index]);
              offer(lane, handle, pattern_number(handle), NONE);
            end
          end
          1: begin
            handle = random_below(STREAMS);
            offer(lane, handle, generator_next[handle], NONE);
            generator_next[handle] = generator_next[handle] + 16'd1;
          end
          default: begin
            handle = lane + LANES * random_below(STREAMS / LANES);
            offer(lane, handle, pattern_number(handle), NONE);
          end
        endcase
      end
    end
  endfunction

  task automatic traffic_loop;
    int smallest;
    while (traffic_on) begin
      smallest = DEPTH;
      for (int lane = 0; lane < LANES; lane++)
        if (source[lane[3:0]].size() < smallest)
          smallest = source[lane[3:0]].size();
      if (smallest < 8)
        add_round();
      wait_cycles(1);
    end
  endtask

  task automatic sequence_loop(input int percent);
    while (traffic_on) begin
      if (seq_source.size() < 4)
        seq_source.push_back(random_below(100) < percent ? 17 : random_below(256));
      wait_cycles(1);
    end
  endtask

  // runs

  task automatic run_workload(input bit uniform);
    int start;
    int clearing_handle;
    int clearing_reads;
    int snapshot_handle[$];
    int snapshot_index[$];
    bit [31:0] snapshot_word[$];
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] word2;
    bit [31:0] status;
    int index;
    int handle;
    int handles[$];
    bit sweep_seen;

    power_on();
    wait_initialized();
    csr_write(REG_THRESHOLD, 32'h0fff_ffff);
    csr_write(REG_IRQ_ENABLE, 32'd3);
    if (!uniform)
      csr_write(REG_CONFIG, 32'd1);
    traffic_mode = uniform ? 1 : 0;
    if (uniform)
      for (int handle = 0; handle < STREAMS; handle++)
        stream_kind[handle] = KIND_UNIQUE;
    else
      for (int pair = 0; pair < LANES / 2; pair++)
        for (int bank = 0; bank < 4; bank++)
          stream_kind[paired_handle(pair, bank)] = KIND_PAIRED;
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < 4; bank++)
        handles.push_back(exact_handle(lane, bank));
    for (int pair = 0; pair < LANES / 2; pair++)
      for (int bank = 0; bank < 4; bank++)
        handles.push_back(paired_handle(pair, bank));
    log_states = !uniform;

    start = cycle;
    window_start = start + 300;
    window_end = window_start + 10000;
    traffic_on = 1;
    fork
      traffic_loop();
    join_none

    if (!uniform) begin
      fork
        begin
          wait_until_cycle(window_start + 200);
          foreach (handles[position])
            visit_pending[handles[position]] = 1'b1;
          pulse_tick();
          wait_until_cycle(window_start + 1200);
          pulse_tick();
        end
      join_none
      // clearing reads all through the backlogged window
      clearing_handle = 0;
      clearing_reads = 0;
      sweep_seen = 0;
      while (cycle < window_end) begin
        stream_command(1, handles[clearing_handle], word0, word1, word2);
        snapshot_handle.push_back(handles[clearing_handle]);
        snapshot_index.push_back(read_passed[handles[clearing_handle]] + read_discarded[handles[clearing_handle]]);
        snapshot_word.push_back(word0);
        clearing_handle = (clearing_handle + 1) % handles.size();
        clearing_reads++;
        if (!sweep_seen && cycle > window_start + 1300) begin
          csr_read(REG_STATUS, status);
          if (status[1] !== 1'b1)
            fail("STATUS.SWEEP_BUSY not set during a sweep under full load");
          sweep_seen = 1;
        end
      end
    end else
      wait_until_cycle(window_end);
    traffic_on = 0;
    drain();

    if (!uniform) begin
      $display("clearing reads during the window: %0d", clearing_reads);
      $display("timeouts seen under load: %0d, the last %0d cycles after the first tick", visits_seen,
               visit_last_cycle - window_start - 200);
      model_overruns = 1;
      model_irq_status[1] = 1'b1;
      wait_sweep_done(70000);
      for (int snapshot = 0; snapshot < snapshot_handle.size(); snapshot++) begin
        handle = snapshot_handle[snapshot];
        if (stream_kind[handle] != KIND_EXACT)
          continue;
        index = snapshot_index[snapshot];
        if (index > state_log[handle[9:0]].size())
          fail($sformatf("stream %0d: clearing read counts %0d updates, only %0d verdicts seen", handle, index,
                         state_log[handle[9:0]].size()));
        else if (snapshot_word[snapshot] !== (index == 0 ? WORD0_INITIAL : state_log[handle[9:0]][index - 1]) &&
                 !(index == visit_index[handle] && snapshot_word[snapshot] === {state_log[handle[9:0]][index - 1][31:16], 16'h8000}))
          fail($sformatf("stream %0d: clearing read after %0d updates gives word 0 %h, the model has %h", handle, index,
                         snapshot_word[snapshot], index == 0 ? WORD0_INITIAL : state_log[handle[9:0]][index - 1]));
      end
      // every row in use is visited in the first 18 x 256 cycles of a sweep under full load
      foreach (handles[position])
        if (visit_pending[handles[position]])
          fail($sformatf("stream %0d: no timeout from the sweep during %0d cycles of full load", handles[position],
                         window_end - window_start - 200));
      foreach (handles[position])
        check_stream(handles[position], 1);
      check_registers();
      check_irq(1);
      csr_write(REG_IRQ_STATUS, 32'd2);
      check_irq(0);
      $display("FIGURE updates_per_kcycle %0d", window_retired / 10);
    end else begin
      for (int handle = 0; handle < STREAMS; handle += 37)
        if (stream_used[handle])
          check_stream(handle, 0);
      $display("FIGURE random_updates_per_kcycle %0d", window_retired / 10);
    end
    check_reason_counts();
  endtask

  task automatic run_latency;
    int handle;
    power_on();
    wait_initialized();
    latency_max = 0;
    for (int round = 0; round < 2; round++)
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < 4; bank++) begin
          handle = exact_handle(lane, bank);
          offer(lane, handle, generator_next[handle], NONE);
          generator_next[handle] = generator_next[handle] + 16'd1;
          drain();
        end
    if (latency_max > 9)
      fail($sformatf("uncontended verdict latency %0d cycles", latency_max));
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    check_used_streams(1);
    check_reason_counts();
  endtask

  // directed cases from a text file
  task automatic run_case_file;
    int file;
    int line_number;
    string line;
    string word;
    string field[5];
    bit [31:0] data;
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] word2;
    int command;

    power_on();
    wait_initialized();
    file = $fopen(case_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read case file '%s'", case_name));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      for (int index = 0; index < 5; index++)
        field[index] = "";
      word = "";
      void'($sscanf(line, "%s %s %s %s %s %s", word, field[0], field[1], field[2], field[3], field[4]));
      if (word.len() == 0 || word.substr(0, 0) == "#")
        continue;
      case (word)
        "desc":
          offer(field[0].atoi(), field[1].atoi(), 16'(field[2].atoi()), field[3] == "-" ? NONE : field[3].atoi());
        "run":
          for (int number = field[2].atoi(); number <= field[3].atoi(); number++)
            offer(field[0].atoi(), field[1].atoi(), 16'(number), field[4] == "-" ? NONE : field[4].atoi());
        "pair":
          stream_kind[field[0].atoi()] = KIND_PAIRED;
        "drain":
          drain();
        "idle":
          wait_cycles(field[0].atoi());
        "command": begin
          drain();
          command = field[0].atoi();
          if (command == 3)
            csr_write(REG_STREAM_CMD, {18'd0, 2'd3, 2'd0, 10'(field[1].atoi())}, 4'hf, SLVERR);
          else
            stream_command(command, field[1].atoi(), word0, word1, word2);
        end
        "state": begin
          drain();
          check_stream(field[0].atoi(), 1);
        end
        "words": begin
          drain();
          stream_command(0, field[0].atoi(), word0, word1, word2);
          if (word0 !== field[1].atohex() || word1 !== field[2].atohex() || word2 !== field[3].atohex())
            fail($sformatf("%s line %0d: stream %0d words %h %h %h, expected %s %s %s", case_name, line_number,
                           field[0].atoi(), word0, word1, word2, field[1], field[2], field[3]));
        end
        "tick": begin
          drain();
          idle_tick();
        end
        "write": begin
          drain();
          csr_write(16'(field[0].atohex()), field[1].atohex());
        end
        "read": begin
          drain();
          csr_read(16'(field[0].atohex()), data);
          if (data !== field[1].atohex())
            fail($sformatf("%s line %0d: register %s reads %h, expected %s", case_name, line_number, field[0], data,
                           field[1]));
        end
        "irq":
          check_irq(field[0].atoi());
        "reset":
          core_reset(4);
        "init":
          wait_initialized();
        default:
          fail($sformatf("%s line %0d: unknown directive '%s'", case_name, line_number, word));
      endcase
    end
    $fclose(file);
    drain();
    check_used_streams(1);
    check_registers();
    check_reason_counts();
  endtask

  task automatic run_csr;
    bit [31:0] data;
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] word2;
    bit [31:0] saved0;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit abandoned;
    bit [15:0] unmapped[5];
    bit [15:0] read_only[6];
    int start;

    power_on();

    // reset values early in initialization, where a tick is an overrun
    csr_expect(REG_STATUS, 32'd0);
    check_registers();
    pulse_tick();
    csr_expect(REG_STATUS, 32'd0);
    for (int reason = 0; reason < 8; reason++)
      csr_expect(REG_REASON_COUNT + 16'(4 * reason), 32'd0);
    csr_expect(REG_STREAM_CMD, 32'd0);
    csr_expect(REG_STREAM_WORD0, 32'd0);
    csr_expect(REG_STREAM_WORD1, 32'd0);
    csr_expect(REG_STREAM_WORD2, 32'd0);
    csr_expect(REG_SEQ_CMD, 32'd0);

    model_overruns = 1;
    model_irq_status = 2'b10;
    csr_cycles(4);
    check_registers();
    check_irq(0);
    data = 0;
    while (!data[0] && cycle < core_release_cycle + 400) begin
      start = cycle;
      csr_read(REG_STATUS, data);
      if (!data[0] && start >= core_release_cycle + 300)
        fail($sformatf("STATUS.INIT_DONE not set in a read issued %0d cycles after the core reset", start - core_release_cycle));
    end
    wait_initialized();
    csr_expect(REG_STATUS, 32'd1);

    // read-write registers and strobes
    csr_write(REG_CONFIG, 32'hffff_ffff);
    csr_write(REG_THRESHOLD, 32'hffff_ffff);
    csr_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    csr_write(REG_SEQ_DATA, 32'hffff_ffff);
    check_registers();
    csr_write(REG_CONFIG, 32'h0000_0003);
    csr_write(REG_THRESHOLD, 32'h0123_4567);
    csr_write(REG_IRQ_ENABLE, 32'd0);
    csr_write(REG_SEQ_DATA, 32'h0000_1234);
    check_registers();
    for (int strobe = 0; strobe < 16; strobe++) begin
      csr_write(REG_THRESHOLD, 32'h0fed_cba9 ^ (strobe * 32'h0111_1111), 4'(strobe));
      csr_expect(REG_THRESHOLD, model_threshold);
      csr_write(REG_SEQ_DATA, 32'h0000_a5c3 ^ (strobe * 32'h0000_1111), 4'(strobe));
      csr_expect(REG_SEQ_DATA, model_seq_data);
      csr_write(REG_CONFIG, 32'h0000_000a ^ strobe, 4'(strobe));
      csr_expect(REG_CONFIG, model_config);
    end
    csr_write(REG_IRQ_ENABLE, 32'h0000_0002, 4'h0);
    csr_expect(REG_IRQ_ENABLE, 32'd0);

    // address bits [1:0] are ignored
    csr_write(REG_CONFIG | 16'd2, 32'h0000_0007);
    csr_expect(REG_CONFIG | 16'd3, 32'h0000_0007);
    csr_expect(REG_CONFIG | 16'd1, 32'h0000_0007);

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_LATENT_EVENTS, REG_TICK_OVERRUNS, REG_REASON_COUNT + 16'd12, REG_STREAM_WORD1};
    foreach (read_only[index])
      csr_write(read_only[index], 32'h5a5a_5a5a);
    check_registers();
    csr_expect(REG_STATUS, 32'd1);
    csr_expect(REG_REASON_COUNT + 16'd12, 32'd0);
    csr_expect(REG_STREAM_WORD1, 32'd0);

    // write-one-to-clear and irq
    csr_write(REG_IRQ_STATUS, 32'd0);
    csr_write(REG_IRQ_STATUS, 32'd1);
    csr_write(REG_IRQ_STATUS, 32'hffff_ffff, 4'he);
    check_registers();
    csr_write(REG_IRQ_ENABLE, 32'd1);
    check_irq(0);
    csr_write(REG_IRQ_ENABLE, 32'd2);
    check_irq(1);
    csr_write(REG_IRQ_STATUS, 32'd2);
    check_irq(0);
    check_registers();

    // unmapped addresses
    unmapped = '{16'h0058, 16'h005c, 16'h00fc, 16'h8000, 16'hfffc};
    foreach (unmapped[index]) begin
      csr_read(unmapped[index], data, SLVERR);
      csr_write(unmapped[index], 32'hffff_ffff, 4'hf, SLVERR);
    end
    check_registers();

    // address and data in different cycles and in either order, with response backpressure
    for (int delay = 0; delay < 4; delay++) begin
      csr_write(REG_THRESHOLD, 32'h0000_1000 + delay, 4'hf, OKAY, delay, 0, delay);
      csr_expect(REG_THRESHOLD, model_threshold);
      csr_write(REG_THRESHOLD, 32'h0000_2000 + delay, 4'hf, OKAY, 0, delay, 3 - delay);
      csr_expect(REG_THRESHOLD, model_threshold);
      csr_read(REG_THRESHOLD, data, OKAY, delay, 2 * delay);
      if (data !== model_threshold)
        fail($sformatf("delayed read of LATENT_THRESHOLD gives %h", data));
    end

    // a read and a complete write in one cycle, where the write goes first
    for (int delay = 0; delay < 2; delay++) begin
      axi_transfer(1, REG_CONFIG, 32'h0000_0005 + delay, 4'hf, 1, REG_CONFIG, 0, 0, delay, write_response, read_response,
                   data, abandoned);
      if (write_response !== OKAY || read_response !== OKAY || data[3:0] !== 4'(5 + delay))
        fail($sformatf("write and read of CONFIG in one cycle: responses %0d %0d, read %h", write_response, read_response,
                       data));
      note_write(REG_CONFIG, 32'h0000_0005 + delay, 4'hf);
    end
    axi_transfer(1, REG_THRESHOLD, 32'h0000_0777, 4'hf, 1, REG_CONFIG, 0, 0, 1, write_response, read_response, data,
                 abandoned);
    if (write_response !== OKAY || read_response !== OKAY || data[3:0] !== model_config[3:0])
      fail("write of LATENT_THRESHOLD with a read of CONFIG in one cycle");
    note_write(REG_THRESHOLD, 32'h0000_0777, 4'hf);
    check_registers();
    csr_write(REG_CONFIG, 32'h0000_000f);

    // stream commands
    offer(0, 8, 16'd100, 4);
    offer(0, 8, 16'd101, 0);
    offer(0, 8, 16'd101, 6);
    offer(1, 13, 16'd7, 4);
    drain();
    check_stream(8, 1);
    stream_command(0, 8, saved0, word1, word2);
    csr_write(REG_STREAM_CMD, {18'd0, 2'd2, 2'd0, 10'd8}, 4'h7, SLVERR);
    csr_write(REG_STREAM_CMD, {18'd0, 2'd0, 2'd0, 10'd13}, 4'he, SLVERR);
    csr_write(REG_STREAM_CMD, {18'd0, 2'd3, 2'd0, 10'd13}, 4'hf, SLVERR);
    csr_expect(REG_STREAM_WORD0, saved0);
    check_stream(8, 1);
    check_stream(13, 1);
    stream_command(1, 8, word0, word1, word2);
    if (word1[27:0] !== 28'd2 || word2[27:0] !== 28'd1)
      fail($sformatf("clearing read of stream 8 returns %0d passed, %0d discarded", word1[27:0], word2[27:0]));
    check_stream(8, 1);
    stream_command(2, 8, word0, word1, word2);
    offer(0, 8, 16'd101, 4);
    drain();
    check_stream(8, 1);

    // sequence commands against requests of the same stream
    seq_command(1, 17, 16'hfffe, 4'h7, SLVERR);
    seq_command(1, 17, 16'hfffe, 4'hb, SLVERR);
    seq_command(0, 17, 16'd0);
    for (int round = 0; round < 6; round++) begin
      for (int request = 0; request < 30; request++)
        seq_source.push_back(17);
      seq_command(round % 2, 17, 16'(16'hfff0 + round * 3));
      drain();
    end
    seq_command(0, 17, 16'd0);
    check_registers();
    check_reason_counts();

    // every access fails while the core domain is in reset
    @(posedge clk);
    #(quarter);
    rst_n = 1'b0;
    csr_read(REG_CONFIG, data, SLVERR);
    csr_read(REG_ID, data, SLVERR);
    csr_write(REG_CONFIG, 32'h0000_0001, 4'hf, SLVERR);
    csr_write(REG_STREAM_CMD, 32'h0000_0008, 4'hf, SLVERR);
    csr_read(16'h00fc, data, SLVERR);
    wait_cycles(1);
    rst_n = 1'b1;
    wait_initialized();
    check_registers();
  endtask

  task automatic run_seqgen;
    power_on();
    seq_idle_percent = 0;
    for (int request = 0; request < 4; request++)
      seq_source.push_back(5);
    wait_until_cycle(core_release_cycle + 310);
    if (seq_first_accept < 0)
      fail("no sequence request accepted 300 cycles after the core reset");

    // back-to-back requests of one stream
    for (int request = 0; request < 40; request++)
      seq_source.push_back(9);
    drain();

    // random streams, random gaps
    seq_idle_percent = 30;
    for (int request = 0; request < 400; request++)
      seq_source.push_back(random_below(4) == 0 ? 9 : random_below(256));
    drain();
    seq_idle_percent = 0;

    // commands during back-to-back requests, wrap at 2^16
    for (int round = 0; round < 8; round++) begin
      for (int request = 0; request < 24; request++)
        seq_source.push_back(request % 3 == 0 ? 200 : 201);
      wait_cycles(random_below(8));
      seq_command(round != 3, 200 + round % 2, 16'(16'hfffd + round));
      drain();
    end
    seq_command(0, 201, 16'd0);
  endtask

  task automatic run_resets;
    bit [31:0] data;
    power_on();
    wait_initialized();
    traffic_mode = 2;
    lane_idle_percent = 20;
    seq_idle_percent = 40;
    traffic_on = 1;
    fork
      traffic_loop();
      sequence_loop(30);
    join_none
    csr_write(REG_CONFIG, 32'h0000_0009);
    csr_write(REG_THRESHOLD, 32'h0000_0abc);
    csr_write(REG_IRQ_ENABLE, 32'h0000_0002);
    seq_command(1, 40, 16'd1000);
    wait_cycles(300);

    // core reset alone, under traffic and during an access
    fork
      core_reset(4);
      csr_read(REG_THRESHOLD, data, SLVERR);
    join
    csr_read_after_core_reset(REG_CONFIG, 32'h0000_000f);
    csr_read(REG_CONFIG, data);
    if (data !== 32'h0000_000f)
      fail($sformatf("CONFIG %h after a core reset", data));
    wait_initialized();
    check_registers();
    wait_cycles(200);
    traffic_on = 0;
    drain();
    for (int stream = 0; stream < 256; stream += 15)
      seq_source.push_back(stream);
    seq_source.push_back(40);
    seq_source.push_back(17);
    drain();
    check_used_streams(1, 40);
    check_reason_counts();

    // csr reset alone, under traffic and during a write
    traffic_on = 1;
    fork
      traffic_loop();
      sequence_loop(30);
    join_none
    csr_write(REG_IRQ_ENABLE, 32'h0000_0002);
    csr_write(REG_THRESHOLD, 32'h0000_0100);
    wait_cycles(150);
    fork
      csr_write(REG_THRESHOLD, 32'h0000_0200);
      begin
        wait_cycles(1);
        csr_reset(8);
      end
    join
    csr_read(REG_THRESHOLD, data);
    if (data !== 32'h0000_0100 && data !== 32'h0000_0200)
      fail($sformatf("LATENT_THRESHOLD %h after a CSR reset during its write", data));
    model_threshold = data;
    check_registers();
    wait_cycles(200);

    // both resets together, at their shortest
    fork
      core_reset(4);
      csr_reset(8);
    join
    csr_read_after_core_reset(REG_CONFIG, 32'h0000_000f);
    wait_initialized();
    check_registers();
    wait_cycles(300);
    traffic_on = 0;
    drain();
    check_used_streams(1, 40);
    check_reason_counts();
    for (int stream = 0; stream < 256; stream += 51)
      seq_source.push_back(stream);
    drain();
  endtask

  // each reset in every cycle of a CSR-to-core transfer
  task automatic run_transfer;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] word2;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit abandoned;
    bit late;
    int reset_cycle;

    power_on();
    wait_initialized();
    offer(0, 20, 16'd5, 4);
    offer(0, 20, 16'd6, 0);
    offer(0, 20, 16'd6, 6);
    drain();

    for (int offset = 0; offset < 24; offset++) begin
      // CSR reset during a register write
      old_value = model_threshold;
      new_value = 32'h0000_0100 + offset;
      csr_edge();
      fork
        axi_transfer(1, REG_THRESHOLD, new_value, 4'hf, 0, 16'd0, 0, 0, 0, write_response, read_response, data, abandoned);
        begin
          repeat (offset) @(posedge clk);
          #(quarter);
          csr_rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(quarter);
          csr_rst_n = 1'b1;
        end
      join
      csr_read(REG_THRESHOLD, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("offset %0d: LATENT_THRESHOLD %h after a CSR reset during the write of %h over %h", offset, data,
                       new_value, old_value));
      if (!abandoned && write_response === OKAY && data !== new_value)
        fail($sformatf("offset %0d: write answered OKAY but LATENT_THRESHOLD is %h", offset, data));
      model_threshold = data;
      check_registers();

      // CSR reset during a sequence command
      csr_write(REG_SEQ_DATA, 32'h0000_7000 + offset);
      seq_command_pending = 1;
      seq_command_taken = 0;
      seq_command_write = 1;
      seq_command_stream = 30;
      seq_command_data = 16'h7000 + offset;
      csr_edge();
      fork
        axi_transfer(1, REG_SEQ_CMD, 32'h0001_001e, 4'hf, 0, 16'd0, 0, 0, 0, write_response, read_response, data, abandoned);
        begin
          repeat (offset) @(posedge clk);
          #(quarter);
          csr_rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(quarter);
          csr_rst_n = 1'b1;
        end
      join
      wait_cycles(20);
      if (!abandoned && write_response === OKAY && !seq_command_taken)
        fail($sformatf("offset %0d: sequence command answered OKAY but not performed", offset));
      seq_command_pending = 0;
      seq_source.push_back(30);
      seq_source.push_back(30);
      drain();

      // CSR reset during a clearing read of a stream
      csr_edge();
      fork
        axi_transfer(1, REG_STREAM_CMD, 32'h0000_1014, 4'hf, 0, 16'd0, 0, 0, 0, write_response, read_response, data,
                     abandoned);
        begin
          repeat (offset) @(posedge clk);
          #(quarter);
          csr_rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(quarter);
          csr_rst_n = 1'b1;
        end
      join
      stream_command(0, 20, word0, word1, word2);
      if (word1[27:0] == 28'd0 && word2[27:0] == 28'd0) begin
        read_passed[20] = verdict_passed[20];
        read_discarded[20] = verdict_discarded[20];
      end else if (word1[27:0] !== stream_passed(20) || word2[27:0] !== stream_discarded(20))
        fail($sformatf("offset %0d: stream 20 counts %0d and %0d after a CSR reset during its clearing read", offset,
                       word1[27:0], word2[27:0]));
      if (!abandoned && write_response === OKAY && (word1[27:0] != 0 || word2[27:0] != 0))
        fail($sformatf("offset %0d: clearing read answered OKAY but the counts were not cleared", offset));
      offer(0, 20, 16'(7 + offset), 0);
      offer(0, 20, 16'(7 + offset), 6);
      drain();
      check_stream(20, 1);
    end

    for (int offset = 0; offset < 24; offset++) begin
      // core reset during a write, then during a read. OKAY is allowed only for a response that is valid by
      // the second clk edge after rst_n falls, and nothing may be performed after the reset.
      for (int kind = 0; kind < 2; kind++) begin
        old_value = 32'h0000_5000 + offset;
        csr_write(REG_THRESHOLD, old_value);
        csr_edge();
        fork
          axi_transfer(kind == 0, REG_THRESHOLD, 32'h0000_6000, 4'hf, kind == 1, REG_THRESHOLD, 0, 0, 0,
                       write_response, read_response, data, abandoned);
          begin
            repeat (offset) @(posedge clk);
            #(quarter);
            rst_n = 1'b0;
            reset_cycle = cycle;
            repeat (4) @(posedge clk);
            #(quarter);
            rst_n = 1'b1;
          end
        join
        late = access_valid_cycle > reset_cycle + 2;
        if (kind == 0 && (late ? write_response !== SLVERR : write_response !== OKAY))
          fail($sformatf("offset %0d: write taken at the end of cycle %0d, rst_n low from cycle %0d, %s %0d: response %0d",
                         offset, access_taken_cycle, reset_cycle, "response valid in cycle", access_valid_cycle,
                         write_response));
        if (kind == 1 && (late ? (read_response !== SLVERR || data !== 32'd0) : (read_response !== OKAY || data !== old_value)))
          fail($sformatf("offset %0d: read taken at the end of cycle %0d, rst_n low from cycle %0d, %s %0d: response %0d data %h",
                         offset, access_taken_cycle, reset_cycle, "response valid in cycle", access_valid_cycle,
                         read_response, data));
        wait_cycles(8);
        check_registers();
      end
    end

    // core reset during a sequence write under requests, and during a clearing read
    for (int offset = 0; offset < 24; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        wait_initialized();
        offer(0, 20, 16'(100 + offset), NONE);
        offer(0, 20, 16'(101 + offset), NONE);
        offer(0, 20, 16'(101 + offset), NONE);
        drain();
        if (kind == 0) begin
          csr_write(REG_SEQ_DATA, 32'h0000_7000 + offset);
          seq_command_pending = 1;
          seq_command_taken = 0;
          seq_command_write = 1;
          seq_command_stream = 30;
          seq_command_data = 16'h7000 + offset;
        end
        for (int request = 0; request < 8; request++)
          seq_source.push_back(30);
        csr_edge();
        fork
          axi_transfer(1, kind == 0 ? REG_SEQ_CMD : REG_STREAM_CMD, kind == 0 ? 32'h0001_001e : 32'h0000_1014, 4'hf, 0,
                       16'd0, 0, 0, 0, write_response, read_response, data, abandoned);
          begin
            repeat (offset) @(posedge clk);
            #(quarter);
            rst_n = 1'b0;
            reset_cycle = cycle;
            repeat (4) @(posedge clk);
            #(quarter);
            rst_n = 1'b1;
          end
        join
        seq_command_pending = 0;
        late = access_valid_cycle > reset_cycle + 2;
        if (late ? write_response !== SLVERR : write_response !== OKAY)
          fail($sformatf("offset %0d: %s taken at the end of cycle %0d, rst_n low from cycle %0d, %s %0d: response %0d",
                         offset, kind == 0 ? "sequence write" : "clearing read", access_taken_cycle, reset_cycle,
                         "response valid in cycle", access_valid_cycle, write_response));

        // every number starts at 0 and the stream at its initial words
        wait_initialized();
        seq_source.push_back(30);
        seq_source.push_back(31);
        seq_source.push_back(30);
        drain();
        check_stream(20, 1);
        check_registers();
      end
    end

    // after the last core reset every stream and sequence starts again
    wait_initialized();
    check_stream(20, 1);
    seq_source.push_back(30);
    seq_source.push_back(31);
    drain();
    check_reason_counts();
  endtask


  int watchdog_cycles = 150000;

  initial begin : watchdog
    wait (configured);
    wait_cycles(watchdog_cycles);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $finish;
  end

  initial begin : main
    wait (configured);
    $display("test %s, csr clock parity %0d, clk period %0.3f ns", test_name, parity, period);
    case (test_name)
      "workload": run_workload(0);
      "random": run_workload(1);
      "latency": run_latency();
      "case": run_case_file();
      "csr": run_csr();
      "seqgen": run_seqgen();
      "resets": run_resets();
      "reset_transfer": run_transfer();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    traffic_on = 0;
    drain();
    $display("%0d verdicts, largest latency %0d cycles, %0d cycles", retired, latency_max, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
