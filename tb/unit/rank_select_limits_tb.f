rtl/common/fp32_add.sv
rtl/common/fp32_mul.sv
rtl/lane/rank_select.sv
tb/unit/rank_select_limits_tb.sv
