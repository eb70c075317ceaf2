tests/unit/csr_gate_cell.v
rtl/frer_icg.v
rtl/frer_clkgen.v
rtl/frer_rstsync.v
rtl/frer_csr.v
tests/unit/csr_tb.sv
