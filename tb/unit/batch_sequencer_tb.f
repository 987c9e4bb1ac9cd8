rtl/common/sync_2ff.sv
rtl/top/batch_sequencer.sv
tb/unit/batch_sequencer_tb.sv
