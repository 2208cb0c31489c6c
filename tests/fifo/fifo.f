rtl/hxu_pkg.sv
rtl/hxu_sync.sv
rtl/hxu_ingress_fifo.sv
rtl/hxu_egress_fifo.sv
tests/fifo/fifo_tb.sv
