# RTL dump of the workload run for the power analysis, through a harness that wraps the testbench

POWER_HARNESS := tests/power/hxu_power.sv
POWER_BINARY := $(POWER_BUILD)/verilator/hxu_power
POWER_VERILATOR_FLAGS := --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module hxu_power \
  --Mdir $(POWER_BUILD)/verilator -o hxu_power -j $(THREADS)

$(POWER_BINARY): $(BENCH_SOURCES) $(POWER_HARNESS)
	mkdir -p $(POWER_BUILD)/verilator
	$(VERILATOR) $(POWER_VERILATOR_FLAGS) $(BENCH_SOURCES) $(POWER_HARNESS) > $(POWER_BUILD)/verilator.log 2>&1 || \
	  (tail -n 30 $(POWER_BUILD)/verilator.log; exit 1)

# the run must pass, so that its windows are those the testbench checked
$(POWER_BUILD)/workload.vcd $(POWER_BUILD)/workload.log &: $(POWER_BINARY)
	$(POWER_BINARY) +test=workload +period_ns=$(BENCH_PERIOD) +vcd=$(POWER_BUILD)/workload.vcd > $(POWER_BUILD)/workload.log 2>&1
	grep -v '^- ' $(POWER_BUILD)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 20 $(POWER_BUILD)/workload.log; false; }
