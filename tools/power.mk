# RTL dump of the workload run for the power analysis, through a harness that wraps the testbench

POWER_HARNESS := tests/power/hxu_power.sv
POWER_BINARY := $(POWER_BUILD)/verilator/hxu_power
POWER_VERILATOR_FLAGS := --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module hxu_power \
  --Mdir $(POWER_BUILD)/verilator -o hxu_power -j $(THREADS)

$(call stamp,power/verilator,$(BENCH_SOURCES) $(POWER_HARNESS) $(VERILATOR_PROGRAM), \
	$(VERILATOR) $(filter-out -j $(THREADS),$(POWER_VERILATOR_FLAGS)))
$(POWER_BINARY): $(STAMPS)/power/verilator
	mkdir -p $(POWER_BUILD)/verilator
	$(VERILATOR) $(POWER_VERILATOR_FLAGS) $(BENCH_SOURCES) $(POWER_HARNESS) > $(POWER_BUILD)/verilator.log 2>&1 || \
	  (tail -n 30 $(POWER_BUILD)/verilator.log; exit 1)

# the run must pass, so that its windows are those the testbench checked
POWER_WORKLOAD_ARGS = +test=workload +period_ns=$(BENCH_PERIOD)

$(call stamp,power/workload,$(POWER_BINARY),$(POWER_WORKLOAD_ARGS))
$(POWER_BUILD)/workload.vcd $(POWER_BUILD)/workload.log &: $(STAMPS)/power/workload
	$(POWER_BINARY) $(POWER_WORKLOAD_ARGS) +vcd=$(POWER_BUILD)/workload.vcd > $(POWER_BUILD)/workload.log 2>&1
	grep -v '^- ' $(POWER_BUILD)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 20 $(POWER_BUILD)/workload.log; false; }
