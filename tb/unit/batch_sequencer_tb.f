rtl/common/sync_2ff.sv
rtl/top/batch_sequencer.sv
rtl/top/row_ingress.sv
tb/unit/batch_sequencer_tb.sv
