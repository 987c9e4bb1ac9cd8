rtl/lane/bitonic_sorter.sv
tb/unit/bitonic_sorter_tb.sv
