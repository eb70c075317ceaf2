rtl/frer_icg.v
rtl/frer_lane.v
rtl/frer_xbar.v
rtl/frer_verdict.v
tests/unit/sg13g2_slgcp_1.sv
tests/unit/lane_xbar_tb.sv
