rtl/common/sync_2ff.sv
rtl/top/jtag_tap.sv
tb/unit/jtag_tap_tb.sv
