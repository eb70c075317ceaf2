rtl/frer_icg.v
rtl/frer_verdict.v
tests/unit/sg13g2_slgcp_1.sv
tests/unit/verdict_tb.sv
