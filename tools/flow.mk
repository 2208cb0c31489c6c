# tool commands, used by flow/top.mk too
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit -log
EQUIV = eqcheck
EQUIV_BUDGET_S ?= 1800

export PLATFORM_DIR LEF_FILES THREADS
export LIB_FILES = $(LIB_SLOW)
export SIGNOFF_SDC_DIR = /opt/signoff

# stamps of the tools and of the environment above, THREADS left out because results repeat at a fixed count
TOOL_PROGRAMS := $(shell command -v $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQUIV)))
$(call stamp,tools,$(TOOL_PROGRAMS),$(SYNTH) $(filter-out -threads $(THREADS),$(PNR)) $(EQUIV))
FLOW_STAMPS = $(STAMPS)/kit $(STAMPS)/tools
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

# Each recipe takes its variables from one list that its stamp hashes as well, so an edit to them reruns the
# stage. FLOW_ENV is exported to every recipe.

# synthesis of the partition
PORT_SYNTH_ENV = TOP=hxu_port OUT_DIR=$(PORT) RTL_FILES="$(RTL_PORT)" SDC_FILES="$(PORT_SDC_FUNC)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" KEEP_MODULES="$(PORT_KEEP)"

$(call stamp,hxu_port/synth,$(RTL_PORT) $(PORT_SDC_FUNC) tools/synth.tcl $(FLOW_STAMPS),$(FLOW_ENV) $(PORT_SYNTH_ENV))
$(PORT)/synth.v: $(STAMPS)/hxu_port/synth
	@mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(PORT_SYNTH_ENV) $(SYNTH) --run-record $(@D)/synth_record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; false; }
	cat $(@D)/synth_count.rpt

# layout stages of the partition
PORT_LEVEL = $(addprefix flow/hxu_port/,floorplan.tcl pins.tcl pin_order.cfg)

# every stage reads the level's settings and constraints
PORT_READ = flow/read.tcl tools/router_steps.tcl flow/hxu_port/settings.tcl $(PORT_SDC_FUNC) $(FLOW_STAMPS)
PORT_STAGE_ENV = DESIGN=hxu_port BUILD_DIR=$(PORT) SDC_FILES="$(PORT_SDC_FUNC)"
PORT_ENV = $(FLOW_ENV) $(PORT_STAGE_ENV)

define pnr_stage
	$(PNR) $(basename $@).log $(1) > /dev/null || { tail -30 $(basename $@).log; false; }
endef

$(call stamp,hxu_port/1_floorplan,$(PORT)/synth.v flow/floorplan.tcl $(PORT_LEVEL) $(PORT_READ),$(PORT_ENV))
$(PORT)/1_floorplan.odb: $(STAMPS)/hxu_port/1_floorplan
	$(PORT_STAGE_ENV) $(call pnr_stage,flow/floorplan.tcl)

$(call stamp,hxu_port/2_pdn,$(PORT)/1_floorplan.odb flow/pdn.tcl flow/hxu_port/pdn.tcl $(PORT_READ),$(PORT_ENV))
$(PORT)/2_pdn.odb: $(STAMPS)/hxu_port/2_pdn
	$(PORT_STAGE_ENV) $(call pnr_stage,flow/pdn.tcl)

$(call stamp,hxu_port/3_scan,$(PORT)/2_pdn.odb flow/scan_swap.tcl $(PORT_READ),$(PORT_ENV))
$(PORT)/3_scan.odb: $(STAMPS)/hxu_port/3_scan
	$(PORT_STAGE_ENV) $(call pnr_stage,flow/scan_swap.tcl)

$(call stamp,hxu_port/4_gpl,$(PORT)/3_scan.odb flow/global_place.tcl $(PORT_READ),$(PORT_ENV))
$(PORT)/4_gpl.odb: $(STAMPS)/hxu_port/4_gpl
	$(PORT_STAGE_ENV) $(call pnr_stage,flow/global_place.tcl)

$(call stamp,hxu_port/5_place,$(PORT)/4_gpl.odb flow/detail_place.tcl scripts/utilization.tcl $(PORT_READ),$(PORT_ENV))
$(PORT)/5_place.odb $(PORT)/5_place.def &: $(STAMPS)/hxu_port/5_place
	$(PORT_STAGE_ENV) $(call pnr_stage,flow/detail_place.tcl)

PORT_CHECK_ENV = CHECK_STAGE=4_gpl

$(call stamp,hxu_port/4_checks,$(PORT)/4_gpl.odb flow/checks.tcl $(PORT_READ),$(PORT_ENV) $(PORT_CHECK_ENV))
$(PORT)/4_checks.rpt: $(STAMPS)/hxu_port/4_checks
	$(PORT_STAGE_ENV) $(PORT_CHECK_ENV) $(call pnr_stage,flow/checks.tcl)

ci-flow: $(PORT)/4_checks.rpt
	cat $<

# equivalence of the last ci netlist with the rtl, scan held off and scan_out taken out of both;
# the checker refuses linked paths and inputs in its own folder, so it runs in the real folder on copies below it
EQUIV_DIR = $(realpath $(PORT))/equiv
comma = ,
empty =
space = $(empty) $(empty)

$(call stamp,hxu_port/4_gpl_func,$(PORT)/4_gpl.odb flow/equiv_netlist.tcl $(PORT_READ),$(PORT_ENV) $(PORT_CHECK_ENV))
$(PORT)/4_gpl_func.v: $(STAMPS)/hxu_port/4_gpl_func
	$(PORT_STAGE_ENV) $(PORT_CHECK_ENV) $(call pnr_stage,flow/equiv_netlist.tcl)

# the thread count stays out of the stamp, as for the tools
EQUIV_REF_OPTIONS = --top hxu_port $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out
EQUIV_JOB = \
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
	"budget_wall_s: $(EQUIV_BUDGET_S)" \
	"report_json: 'report.json'" \
	"log_file: 'equiv.log'"

$(call stamp,hxu_port/equiv,$(PORT)/4_gpl_func.v $(PORT)/synth.v $(RTL_PORT) $(FLOW_STAMPS), \
	$(EQUIV_REF_OPTIONS) $(EQUIV_JOB))
$(PORT)/equiv.rpt: $(STAMPS)/hxu_port/equiv
	test -d "$(realpath $(PORT))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(PORT)/4_gpl_func.v $(EQUIV_DIR)/in/net.v
	cp -r $(PORT)/synth_stages $(EQUIV_DIR)/in/stages
	$(SYNTH) ref $(EQUIV_REF_OPTIONS) --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_PORT) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; false; }
	printf '%s\n' $(EQUIV_JOB) "threads: $(THREADS)" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
		|| { tail -30 run.log; false; }
	cp $(EQUIV_DIR)/run.log $@

ci-equiv: $(PORT)/equiv.rpt
	tail -5 $<
