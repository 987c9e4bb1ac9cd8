rtl/common/fifo_sync.sv
rtl/lane/merge_unit.sv
tb/unit/merge_unit_tb.sv
