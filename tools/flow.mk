# tool commands, used by flow/top.mk too
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit -log
EQUIV = eqcheck
EQUIV_BUDGET_S ?= 1800

export PLATFORM_DIR LEF_FILES THREADS
export LIB_FILES = $(LIB_SLOW)
export SIGNOFF_SDC_DIR = /opt/signoff

# synthesis of the partition
$(PORT)/synth.v: export TOP = hxu_port
$(PORT)/synth.v: export OUT_DIR = $(PORT)
$(PORT)/synth.v: export RTL_FILES = $(RTL_PORT)
$(PORT)/synth.v: export SDC_FILES = $(PORT_SDC_FUNC)
$(PORT)/synth.v: export DONT_USE_CELLS := $(DONT_USE_CELLS)
$(PORT)/synth.v: export KEEP_MODULES = $(PORT_KEEP)
$(PORT)/synth.v: $(RTL_PORT) $(PORT_SDC_FUNC) tools/synth.tcl Makefile
	@mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(SYNTH) --run-record $(@D)/synth_record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; false; }
	cat $(@D)/synth_count.rpt

# layout stages of the partition
$(PORT)/%: export DESIGN = hxu_port
$(PORT)/%: export BUILD_DIR = $(PORT)
$(PORT)/%: export SDC_FILES = $(PORT_SDC_FUNC)

PORT_LEVEL = $(wildcard flow/hxu_port/*.tcl) flow/hxu_port/pin_order.cfg

define pnr_stage
	$(PNR) $(basename $@).log $(1) > /dev/null || { tail -30 $(basename $@).log; false; }
endef

$(PORT)/1_floorplan.odb: $(PORT)/synth.v flow/floorplan.tcl flow/read.tcl $(PORT_LEVEL)
	$(call pnr_stage,flow/floorplan.tcl)
$(PORT)/2_pdn.odb: $(PORT)/1_floorplan.odb flow/pdn.tcl
	$(call pnr_stage,flow/pdn.tcl)
$(PORT)/3_scan.odb: $(PORT)/2_pdn.odb flow/scan_swap.tcl
	$(call pnr_stage,flow/scan_swap.tcl)
$(PORT)/4_gpl.odb: $(PORT)/3_scan.odb flow/global_place.tcl
	$(call pnr_stage,flow/global_place.tcl)
$(PORT)/5_place.odb $(PORT)/5_place.def &: $(PORT)/4_gpl.odb flow/detail_place.tcl scripts/utilization.tcl
	$(call pnr_stage,flow/detail_place.tcl)
$(PORT)/4_checks.rpt: export CHECK_STAGE = 4_gpl
$(PORT)/4_checks.rpt: $(PORT)/4_gpl.odb flow/checks.tcl
	$(call pnr_stage,flow/checks.tcl)

ci-flow: $(PORT)/4_checks.rpt
	cat $<

# equivalence of the last ci netlist with the rtl, scan held off and scan_out taken out of both;
# the checker refuses linked paths and inputs in its own folder, so it runs in the real folder on copies below it
EQUIV_DIR = $(realpath $(PORT))/equiv
comma = ,
empty =
space = $(empty) $(empty)

$(PORT)/4_gpl_func.v: export CHECK_STAGE = 4_gpl
$(PORT)/4_gpl_func.v: $(PORT)/4_gpl.odb flow/equiv_netlist.tcl
	$(call pnr_stage,flow/equiv_netlist.tcl)

$(PORT)/equiv.rpt: $(PORT)/4_gpl_func.v $(PORT)/synth.v
	test -d "$(realpath $(PORT))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(PORT)/4_gpl_func.v $(EQUIV_DIR)/in/net.v
	cp -r $(PORT)/synth_stages $(EQUIV_DIR)/in/stages
	$(SYNTH) ref --top hxu_port $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_PORT) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; false; }
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'hxu_port'" \
		"verilog_design2_top: 'hxu_port'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_SLOW)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk_core, clk_fab, clk_scan]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"ignored_cells: [TAPCELL_ASAP7_75t_R]" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"report_json: 'report.json'" \
		"log_file: 'equiv.log'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
		|| { tail -30 run.log; false; }
	cp $(EQUIV_DIR)/run.log $@

ci-equiv: $(PORT)/equiv.rpt
	tail -5 $<
