rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/divider.sv
rtl/isqrt.sv
rtl/split_adder.sv
rtl/selector.sv
rtl/dispatcher.sv
tests/unit/ctrl/dispatcher_tb.sv
