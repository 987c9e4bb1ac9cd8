rtl/common/fifo_sync.sv
tb/unit/fifo_sync_tb.sv
