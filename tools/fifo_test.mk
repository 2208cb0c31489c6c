DEPTH ?= 6
SEED ?= 1
FIFO_BUILD ?= build/fifo
FIFO_LIST ?= tests/fifo/fifo.f

.PHONY: fifo-verilator fifo-sim

fifo-verilator:
	@mkdir -p $(FIFO_BUILD)/verilator_$(DEPTH)
	verilator --binary --timing --assert --no-sched-zero-delay --timescale 1ps/1ps -GDEPTH=$(DEPTH) --top-module fifo_tb \
		-Mdir $(FIFO_BUILD)/verilator_$(DEPTH) -o fifo_tb -f $(FIFO_LIST) > $(FIFO_BUILD)/verilator_$(DEPTH)/build.log 2>&1 \
		|| { tail -20 $(FIFO_BUILD)/verilator_$(DEPTH)/build.log; false; }
	$(FIFO_BUILD)/verilator_$(DEPTH)/fifo_tb +verilator+seed+$(SEED)

fifo-sim:
	@mkdir -p $(FIFO_BUILD)/sim_$(DEPTH)
	poppy sim --timescale 1ps/1ps --cache $(FIFO_BUILD)/sim_$(DEPTH) -f $(FIFO_LIST) --top fifo_tb -G DEPTH=$(DEPTH) --seed $(SEED)
