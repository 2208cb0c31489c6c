# scan shift through every chain of the stitched netlists, run from the project root

SCAN_BUILD ?= build/scan
# four at most, fewer where THREADS asks for fewer
SCAN_THREADS ?= $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
SCAN_SEED ?= 1
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# kit models, without dff.v, which declares the kit's flops a second time
SCAN_KIT_MODELS = $(sort $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_CELLS)/empty.v
SCAN_MODELS = $(SCAN_KIT_MODELS) $(SCAN_BUILD)/vt_cells.v

SCAN_PORT_NETLIST ?= build/hxu_port/final.v
SCAN_PORT_DIR ?= $(SCAN_BUILD)/port

# the top's own netlist once routed, else one written from its latest stitched stage
SCAN_TOP_NETLIST ?= $(wildcard build/hxu_top/final.v)
SCAN_TOP_DB ?= $(firstword $(wildcard $(addprefix build/hxu_top/,final.odb 8_route.odb 7_groute.odb 6_cts.odb \
	5_place.odb 4_gpl.odb)))
SCAN_TOP_DIR ?= $(SCAN_BUILD)/top
SCAN_TOP_SIM_NETLIST = $(or $(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR)/hxu_top.v)

SCAN_SIM = poppy sim -nospecify --top scan_shift_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
	--build-threads $(SCAN_THREADS)
SCAN_PNR = laypnr -threads $(SCAN_THREADS) -no_init -no_splash -exit -log

.PHONY: scan-shift-port scan-shift-top scan-sim-port scan-sim-top

$(SCAN_BUILD)/vt_cells.v: tests/scan/vt_cells.py
	@mkdir -p $(@D)
	python3 tests/scan/vt_cells.py $(filter-out %/empty.v,$(SCAN_KIT_MODELS)) -o $@

# $(call scan_trace,NETLIST,DIR,OPTIONS)
define scan_trace
	@test -f $(1) || { echo "scan: no netlist $(1)"; false; }
	@mkdir -p $(2)/include
	python3 scripts/scan_chains.py $(1) --include $(2)/include/scan_chains.svh --json $(2)/chains.json $(3)
endef

# $(call scan_run,DIR,NETLISTS): a run passes on exit 0 with SCAN PASS and no SCAN FAIL in its log
define scan_run
	@test -f $(1)/include/scan_chains.svh || { echo "scan: no traced chains in $(1)"; false; }
	printf '%s\n' $(SCAN_MODELS) $(2) tests/scan/scan_shift_tb.sv > $(1)/files.f
	@start=$$(date +%s.%N); \
	$(SCAN_SIM) -f $(1)/files.f -I $(1)/include --cache $(1)/cache > $(1)/sim.log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	grep -E '^(SCAN|ERROR|%Error)' $(1)/sim.log; \
	printf 'simulation %.1f s, exit %d\n' $$(echo "$$end - $$start" | bc) $$status; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/sim.log && ! grep -q '^SCAN FAIL' $(1)/sim.log
endef

scan-shift-port: $(SCAN_BUILD)/vt_cells.v
	$(call scan_trace,$(SCAN_PORT_NETLIST),$(SCAN_PORT_DIR),--scan-clock clk_fab)
	$(call scan_run,$(SCAN_PORT_DIR),$(SCAN_PORT_NETLIST))

# the partitions are simulated in full from their own netlist, and traced as macros from its chains
scan-shift-top: $(SCAN_BUILD)/vt_cells.v
	@mkdir -p $(SCAN_TOP_DIR)
	$(if $(SCAN_TOP_NETLIST),,@test -n "$(SCAN_TOP_DB)" || { echo "scan: no stitched stage of hxu_top"; false; })
	$(if $(SCAN_TOP_NETLIST),,SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_TOP_DIR)/hxu_top.v \
		$(SCAN_PNR) $(SCAN_TOP_DIR)/netlist.log tests/scan/write_netlist.tcl > /dev/null)
	$(call scan_trace,$(SCAN_PORT_NETLIST),$(SCAN_TOP_DIR)/port)
	$(call scan_trace,$(SCAN_TOP_SIM_NETLIST),$(SCAN_TOP_DIR),--macro hxu_port=$(SCAN_TOP_DIR)/port/chains.json)
	$(call scan_run,$(SCAN_TOP_DIR),tb/models/fakeram_256x128.v $(SCAN_PORT_NETLIST) $(SCAN_TOP_SIM_NETLIST))

# simulation alone, on chains traced before into the same folder
scan-sim-port: $(SCAN_BUILD)/vt_cells.v
	$(call scan_run,$(SCAN_PORT_DIR),$(SCAN_PORT_NETLIST))

scan-sim-top: $(SCAN_BUILD)/vt_cells.v
	$(call scan_run,$(SCAN_TOP_DIR),tb/models/fakeram_256x128.v $(SCAN_PORT_NETLIST) $(SCAN_TOP_SIM_NETLIST))
