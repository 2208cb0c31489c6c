TOP_BUILD = $(BUILD)/hxu_top
TOP_STAMP = $(notdir $(TOP_BUILD))
TOP_VIEWS = $(TOP_BUILD)/views

RTL_TOP = \
	rtl/hxu_pkg.sv \
	rtl/hxu_clock_gate.sv \
	rtl/hxu_clock_mux.sv \
	rtl/hxu_sync.sv \
	rtl/hxu_reset_sync.sv \
	rtl/hxu_sram_256x128.sv \
	rtl/hxu_bank.sv \
	rtl/hxu_tracker.sv \
	rtl/hxu_config.sv \
	rtl/hxu_link_capture.sv \
	rtl/hxu_link_in.sv \
	rtl/hxu_link_skid.sv \
	rtl/hxu_top.sv

TOP_SDC_FUNC = sdc/hxu_top.func.sdc
# the stages from the clock tree on add constraints of their own, which need the routed partition (the file
# gives the reason)
TOP_SDC_FLOW = sdc/hxu_top.flow.sdc
TOP_SDC_SHIFT = sdc/hxu_top.shift.sdc
# Banks and links stay whole, so that the floorplan can give each of them a region by name.
TOP_KEEP = hxu_clock_gate hxu_clock_mux hxu_bank hxu_link_in

.PHONY: views-port synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top gds-top picture-top \
	signoff-top ci-flow-top check-floorplan strip-delays clean-top

views-port: $(TOP_VIEWS)/hxu_port.lef $(TOP_VIEWS)/hxu_port_slow.lib
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/5_place.def
cts-top: $(TOP_BUILD)/6_cts.odb
groute-top: $(TOP_BUILD)/7_groute.odb
route-top: $(TOP_BUILD)/8_route.odb
eco-top: $(TOP_BUILD)/9_shift.odb
final-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds
picture-top: runs/top_place.png
ci-flow-top: $(TOP_BUILD)/4_checks.rpt
	cat $<

# partition views
# The top is built on the routed partition's hand-off views and final tree report. With TOP_PARTITION=placed,
# CI's top is placed in a folder of its own on an abstract and a slow timing model written from the placed
# partition, and goes no further than placement. Variables are passed on the command line, so that a
# partition stage built on the way keeps its own.
TOP_PARTITION ?= routed
ifeq ($(TOP_PARTITION),placed)
PORT_LEF = $(TOP_VIEWS)/hxu_port.lef
PORT_LIB_SLOW = $(TOP_VIEWS)/hxu_port_slow.lib
else
PORT_LEF = $(PORT)/hxu_port.lef
PORT_LIB_SLOW = $(PORT)/hxu_port_ss.lib
PORT_LIB_FAST = $(PORT)/hxu_port_ff.lib
endif

PLACED_VIEW_ENV = VIEW_DIR=$(TOP_VIEWS) PARTITION_DB=$(PORT)/5_place.odb PARTITION_SDC=sdc/hxu_port.func.sdc \
	CORNER=slow LIB_FILES="$(LIB_SLOW)"

$(call stamp,$(TOP_STAMP)/views_slow,$(PORT)/5_place.odb flow/hxu_top/views.tcl sdc/hxu_port.func.sdc \
	$(FLOW_STAMPS),$(FLOW_ENV) $(PLACED_VIEW_ENV))
$(TOP_VIEWS)/hxu_port.lef $(TOP_VIEWS)/hxu_port_slow.lib &: $(STAMPS)/$(TOP_STAMP)/views_slow
	@mkdir -p $(TOP_VIEWS)
	$(PLACED_VIEW_ENV) $(PNR) $(TOP_VIEWS)/slow.log flow/hxu_top/views.tcl > /dev/null \
		|| { tail -30 $(TOP_VIEWS)/slow.log; false; }

# synthesis
TOP_SYNTH_ENV = TOP=hxu_top OUT_DIR=$(TOP_BUILD) RTL_FILES="$(RTL_TOP)" SDC_FILES="$(TOP_SDC_FUNC)" \
	LIB_FILES="$(LIB_SLOW) $(PORT_LIB_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" KEEP_MODULES="$(TOP_KEEP)"

$(call stamp,$(TOP_STAMP)/synth,$(RTL_TOP) $(TOP_SDC_FUNC) $(PORT_LIB_SLOW) tools/synth.tcl $(FLOW_STAMPS), \
	$(FLOW_ENV) $(TOP_SYNTH_ENV))
$(TOP_BUILD)/synth.v: $(STAMPS)/$(TOP_STAMP)/synth
	@mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(TOP_SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
	cat $(@D)/synth_count.rpt

# layout stages
TOP_ENV = DESIGN=hxu_top BUILD_DIR=$(TOP_BUILD) SDC_FILES="$(TOP_SDC_FUNC)" \
	LEF_FILES="$(LEF_FILES) $(PORT_LEF)" LIB_FILES="$(LIB_SLOW) $(PORT_LIB_SLOW)"
TOP_LEVEL = $(addprefix flow/hxu_top/,floorplan.tcl macros.tcl regions.tcl pins.tcl strip.tcl pin_order.cfg)
TOP_CLOCK = $(addprefix flow/hxu_top/,settings.tcl cts.tcl scan_enable.tcl clock_tree.tcl trunk.tcl ports.tcl refill.tcl) \
	scripts/zero_skew.py

# every stage reads the level's settings, constraints and the partition's views
TOP_READ = flow/read.tcl tools/router_steps.tcl flow/hxu_top/settings.tcl $(TOP_SDC_FUNC) $(PORT_LEF) $(PORT_LIB_SLOW) $(FLOW_STAMPS)

$(call stamp,$(TOP_STAMP)/1_floorplan,$(TOP_BUILD)/synth.v flow/floorplan.tcl $(TOP_LEVEL) $(TOP_READ), \
	$(FLOW_ENV) $(TOP_ENV))
$(TOP_BUILD)/1_floorplan.odb: $(STAMPS)/$(TOP_STAMP)/1_floorplan
	$(TOP_ENV) $(call pnr_stage,flow/floorplan.tcl)

$(call stamp,$(TOP_STAMP)/2_pdn,$(TOP_BUILD)/1_floorplan.odb flow/pdn.tcl flow/hxu_top/pdn.tcl $(TOP_READ), \
	$(FLOW_ENV) $(TOP_ENV))
$(TOP_BUILD)/2_pdn.odb: $(STAMPS)/$(TOP_STAMP)/2_pdn
	$(TOP_ENV) $(call pnr_stage,flow/pdn.tcl)

$(call stamp,$(TOP_STAMP)/3_scan,$(TOP_BUILD)/2_pdn.odb flow/scan_swap.tcl $(TOP_READ),$(FLOW_ENV) $(TOP_ENV))
$(TOP_BUILD)/3_scan.odb: $(STAMPS)/$(TOP_STAMP)/3_scan
	$(TOP_ENV) $(call pnr_stage,flow/scan_swap.tcl)

$(call stamp,$(TOP_STAMP)/4_gpl,$(TOP_BUILD)/3_scan.odb flow/global_place.tcl $(TOP_READ),$(FLOW_ENV) $(TOP_ENV))
$(TOP_BUILD)/4_gpl.odb: $(STAMPS)/$(TOP_STAMP)/4_gpl
	$(TOP_ENV) $(call pnr_stage,flow/global_place.tcl)

$(call stamp,$(TOP_STAMP)/5_place,$(TOP_BUILD)/4_gpl.odb flow/detail_place.tcl scripts/utilization.tcl $(TOP_READ), \
	$(FLOW_ENV) $(TOP_ENV))
$(TOP_BUILD)/5_place.odb $(TOP_BUILD)/5_place.def &: $(STAMPS)/$(TOP_STAMP)/5_place
	$(TOP_ENV) $(call pnr_stage,flow/detail_place.tcl)

# clock tree, routing and finishing, repaired and timed at the slow and the fast corner
# The trunk is balanced against the partition's own fab tree, which its final report gives.
TOP_CORNERS = LIB_FAST_FILES="$(LIB_FF) $(PORT_LIB_FAST)" PARTITION_TREE=$(PORT)/final_tree.rpt \
	SDC_FILES="$(TOP_SDC_FUNC) $(TOP_SDC_FLOW)"

TOP_ROUTE_READ = $(TOP_READ) $(TOP_SDC_FLOW) $(PORT)/final_tree.rpt $(PORT_LIB_FAST) scripts/utilization.tcl
TOP_ROUTE_ENV = $(FLOW_ENV) $(TOP_ENV) $(TOP_CORNERS)

$(call stamp,$(TOP_STAMP)/6_cts,$(TOP_BUILD)/5_place.odb $(TOP_CLOCK) $(TOP_ROUTE_READ), \
	$(TOP_ROUTE_ENV))
$(TOP_BUILD)/6_cts.odb: $(STAMPS)/$(TOP_STAMP)/6_cts
	$(TOP_ENV) $(TOP_CORNERS) $(call pnr_stage,flow/hxu_top/cts.tcl)

$(call stamp,$(TOP_STAMP)/7_groute,$(TOP_BUILD)/6_cts.odb $(addprefix flow/hxu_top/,global_route.tcl ports.tcl refill.tcl) \
	$(TOP_ROUTE_READ),$(TOP_ROUTE_ENV))
$(TOP_BUILD)/7_groute.odb: $(STAMPS)/$(TOP_STAMP)/7_groute
	$(TOP_ENV) $(TOP_CORNERS) $(call pnr_stage,flow/hxu_top/global_route.tcl)

$(call stamp,$(TOP_STAMP)/8_route,$(TOP_BUILD)/7_groute.odb flow/hxu_top/detail_route.tcl $(TOP_ROUTE_READ),$(TOP_ROUTE_ENV))
$(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route.def &: $(STAMPS)/$(TOP_STAMP)/8_route
	$(TOP_ENV) $(TOP_CORNERS) $(call pnr_stage,flow/hxu_top/detail_route.tcl)

# the extraction of a routed stage, as sign-off extracts it, for the ECO stage that reads it
define stage_spef
SPEF_ENV_$(1) = LEF_FILES="$$(LEF_FILES) $$(PORT_LEF)" EXTRACT_DEF=$$(TOP_BUILD)/$(1).def EXTRACT_SPEF= \
	EXTRACT_FLAT_SPEF="$$(TOP_BUILD)/$(1)_ss.spef $$(TOP_BUILD)/$(1)_ff.spef"
$$(call stamp,$(TOP_STAMP)/$(1)_spef,$$(TOP_BUILD)/$(1).def flow/extract.tcl $$(PORT_LEF) $$(FLOW_STAMPS), \
	$$(FLOW_ENV) $$(SPEF_ENV_$(1)))
$$(TOP_BUILD)/$(1)_ss.spef $$(TOP_BUILD)/$(1)_ff.spef &: $$(STAMPS)/$(TOP_STAMP)/$(1)_spef
	$$(SPEF_ENV_$(1)) $$(OPENROAD) $$(TOP_BUILD)/$(1)_spef.log flow/extract.tcl > /dev/null \
		|| { tail -30 $$(TOP_BUILD)/$(1)_spef.log; false; }
endef

# ECO on the routed top, in two rounds, each timed on the extraction of the layout before it
define eco_round
$$(eval $$(call stage_spef,$(1)))
ECO_ENV_$(2) = ECO_IN=$(1) ECO_OUT=$(2)
$$(call stamp,$(TOP_STAMP)/$(2),$$(TOP_BUILD)/$(1).odb $$(TOP_BUILD)/$(1)_ss.spef $$(TOP_BUILD)/$(1)_ff.spef \
	$$(addprefix flow/hxu_top/,eco.tcl ports.tcl refill.tcl wires.tcl) $$(TOP_ROUTE_READ),$$(TOP_ROUTE_ENV) $$(ECO_ENV_$(2)))
$$(TOP_BUILD)/$(2).odb $$(TOP_BUILD)/$(2).def &: $$(STAMPS)/$(TOP_STAMP)/$(2)
	$$(TOP_ENV) $$(TOP_CORNERS) $$(ECO_ENV_$(2)) $$(call pnr_stage,flow/hxu_top/eco.tcl)
endef
$(eval $(call eco_round,8_route,9_eco1))
$(eval $(call eco_round,9_eco1,9_eco))

# shift-mode hold, in two rounds, each on the extraction of the layout before it, under the shift mode's
# constraints alone
define shift_eco
$$(eval $$(call stage_spef,$(1)))
SHIFT_ENV_$(2) = SDC_FILES="$$(TOP_SDC_SHIFT)" ECO_IN=$(1) ECO_OUT=$(2)
$$(call stamp,$(TOP_STAMP)/$(2),$$(TOP_BUILD)/$(1).odb $$(TOP_BUILD)/$(1)_ss.spef $$(TOP_BUILD)/$(1)_ff.spef \
	$$(TOP_SDC_SHIFT) $$(addprefix flow/hxu_top/,eco_shift.tcl refill.tcl wires.tcl) $$(TOP_ROUTE_READ), \
	$$(TOP_ROUTE_ENV) $$(SHIFT_ENV_$(2)))
$$(TOP_BUILD)/$(2).odb $$(TOP_BUILD)/$(2).def &: $$(STAMPS)/$(TOP_STAMP)/$(2)
	$$(TOP_ENV) $$(TOP_CORNERS) $$(SHIFT_ENV_$(2)) $$(call pnr_stage,flow/hxu_top/eco_shift.tcl)
endef
$(eval $(call shift_eco,9_eco,9_shift1))
$(eval $(call shift_eco,9_shift1,9_shift))

$(call stamp,$(TOP_STAMP)/final,$(TOP_BUILD)/9_shift.odb flow/hxu_top/finish.tcl flow/hxu_top/trunk.tcl flow/hxu_top/wires.tcl \
	$(TOP_ROUTE_READ),$(TOP_ROUTE_ENV))
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(STAMPS)/$(TOP_STAMP)/final
	$(TOP_ENV) $(TOP_CORNERS) $(call pnr_stage,flow/hxu_top/finish.tcl)

# GDS, the routed DEF merged with the kit's cells and the partition's GDS. The SRAM model has no layout, so its
# cell stays empty, as in a stock block with fakeram.
TOP_GDS_CELLS = $(PORT_GDS_CELLS) $(PORT)/final.gds

$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(PORT_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LEF_FILES) $(realpath $(PORT_LEF)) --reference-dir $(realpath $(TOP_BUILD))

TOP_GDS_OPTIONS = -rd design_name=hxu_top -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	-rd tech_file=$(TOP_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py

$(call stamp,$(TOP_STAMP)/gds,$(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(PORT)/final.gds \
	$(FLOW_HOME)/util/def2stream.py $(STAMPS)/kit,GDS_ALLOW_EMPTY=fakeram_256x128 $(TOP_GDS_OPTIONS))
$(TOP_BUILD)/final.gds: $(STAMPS)/$(TOP_STAMP)/gds
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd in_def=$$(realpath $(TOP_BUILD)/final.def) -rd out_file=$@ \
		$(TOP_GDS_OPTIONS) > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; false; }

runs/top_place.png: $(TOP_BUILD)/final.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ LEF_FILES="$(LEF_FILES) $(PORT_LEF)" QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
		> $(TOP_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/picture.log; false; }

# the whole sign-off run of the top; the partition's own run comes first
signoff-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	signoff run signoff/hxu_top.toml --out $(BUILD)/signoff/hxu_top -j $(THREADS) $(SIGNOFF_FLAGS)

TOP_CHECK_ENV = CHECK_STAGE=4_gpl

$(call stamp,$(TOP_STAMP)/4_checks,$(TOP_BUILD)/4_gpl.odb flow/checks.tcl $(TOP_READ), \
	$(FLOW_ENV) $(TOP_ENV) $(TOP_CHECK_ENV))
$(TOP_BUILD)/4_checks.rpt: $(STAMPS)/$(TOP_STAMP)/4_checks
	$(TOP_ENV) $(TOP_CHECK_ENV) $(call pnr_stage,flow/checks.tcl)

flow/hxu_top/pin_order.cfg: scripts/pin_order.py
	python3 scripts/pin_order.py --design hxu_top -o $@

# floorplan and scan targets of both levels
check-floorplan: $(TOP_BUILD)/5_place.def $(PORT)/5_place.def
	python3 scripts/check_floorplan.py --top $(TOP_BUILD)/5_place.def --partition $(PORT)/5_place.def \
		--lef $(LEF_FILES) $(PORT_LEF)

# delays through the port strip of the placed top, from which the partition's core-port budgets are derived
strip-delays: $(TOP_BUILD)/strip_delays.txt
$(TOP_BUILD)/strip_delays.txt: $(TOP_BUILD)/5_place.odb scripts/strip_delays.tcl $(TOP_ROUTE_READ)
	$(TOP_ENV) $(TOP_CORNERS) STAGE=5_place $(call pnr_stage,scripts/strip_delays.tcl)
	cat $@

clean-top:
	rm -rf $(TOP_BUILD)/synth* $(TOP_BUILD)/[0-9]_* $(TOP_BUILD)/final*

# hand-off parasitics
# Each level's routed database and netlist are read from these folders, the flow's own unless a copy of a
# layout is named on the command line.
PORT_FINAL ?= $(PORT)
TOP_FINAL ?= $(TOP_BUILD)
SPEF_CORNERS = ss ff
PORT_SPEF = $(foreach corner,$(SPEF_CORNERS),$(PORT)/final_$(corner).spef)
TOP_SPEF = $(foreach corner,$(SPEF_CORNERS),$(TOP_BUILD)/final_$(corner).spef)

.PHONY: spef-port spef-top
spef-port: $(PORT_SPEF)
spef-top: $(TOP_SPEF)

# Each is one extraction, as sign-off makes it from the routed DEF, copied for each corner, since the kit's
# rules hold a single process model. The _flat file is for readers of the flat layout.
SPEF_INPUTS = flow/extract.tcl $(FLOW_STAMPS)

PORT_SPEF_ENV = EXTRACT_DEF=$(PORT_FINAL)/final.def EXTRACT_SPEF="$(PORT_SPEF)" EXTRACT_FLAT_SPEF=$(PORT)/final_flat.spef
TOP_SPEF_ENV = LEF_FILES="$(LEF_FILES) $(PORT_LEF)" EXTRACT_DEF=$(TOP_FINAL)/final.def EXTRACT_SPEF="$(TOP_SPEF)" \
	EXTRACT_FLAT_SPEF=$(TOP_BUILD)/final_flat.spef

$(call stamp,hxu_port/spef,$(PORT_FINAL)/final.def $(SPEF_INPUTS),$(FLOW_ENV) $(PORT_SPEF_ENV))
$(PORT_SPEF) $(PORT)/final_flat.spef &: $(STAMPS)/hxu_port/spef
	@mkdir -p $(PORT)
	$(PORT_SPEF_ENV) $(OPENROAD) $(PORT)/spef.log flow/extract.tcl > /dev/null || { tail -30 $(PORT)/spef.log; false; }

$(call stamp,$(TOP_STAMP)/spef,$(TOP_FINAL)/final.def $(PORT_LEF) $(SPEF_INPUTS),$(FLOW_ENV) $(TOP_SPEF_ENV))
$(TOP_SPEF) $(TOP_BUILD)/final_flat.spef &: $(STAMPS)/$(TOP_STAMP)/spef
	@mkdir -p $(TOP_BUILD)
	$(TOP_SPEF_ENV) $(OPENROAD) $(TOP_BUILD)/spef.log flow/extract.tcl > /dev/null || { tail -30 $(TOP_BUILD)/spef.log; false; }

# timing of each level's final layout, one corner and one mode to a session, read as sign-off reads it
TIMING_MODES = func shift
TIMING_LIB_ss = $(LIB_SLOW)
TIMING_LIB_ff = $(LIB_FF)
PORT_LIB_ss = $(PORT_LIB_SLOW)
PORT_LIB_ff = $(PORT_LIB_FAST)
PORT_TIMING = $(foreach corner,$(SPEF_CORNERS),$(foreach mode,$(TIMING_MODES),$(PORT)/final_timing_$(mode)_$(corner).rpt))
TOP_TIMING = $(foreach corner,$(SPEF_CORNERS),$(foreach mode,$(TIMING_MODES),$(TOP_BUILD)/final_timing_$(mode)_$(corner).rpt))

.PHONY: timing-port timing-top
timing-port: $(PORT_TIMING)
timing-top: $(TOP_TIMING)

define final_timing
PORT_TIMING_ENV_$(1)_$(2) = LIB_FILES="$$(TIMING_LIB_$(1))" TIMING_DEF=$$(PORT_FINAL)/final.def \
	TIMING_SPEF=$$(PORT)/final_flat.spef SDC_FILES="sdc/hxu_port.$(2).sdc sdc/hxu_port.drivers.sdc" \
	TIMING_REPORT=$$(PORT)/final_timing_$(2)_$(1).rpt
$$(call stamp,hxu_port/timing_$(2)_$(1),$$(PORT_FINAL)/final.def $$(PORT)/final_flat.spef sdc/hxu_port.$(2).sdc \
	flow/timing.tcl $$(FLOW_STAMPS),$$(FLOW_ENV) $$(PORT_TIMING_ENV_$(1)_$(2)))
$$(PORT)/final_timing_$(2)_$(1).rpt: $$(STAMPS)/hxu_port/timing_$(2)_$(1)
	$$(PORT_TIMING_ENV_$(1)_$(2)) $$(OPENROAD) $$(basename $$@).log flow/timing.tcl > /dev/null \
		|| { tail -30 $$(basename $$@).log; false; }

TOP_TIMING_ENV_$(1)_$(2) = LIB_FILES="$$(TIMING_LIB_$(1)) $$(PORT_LIB_$(1))" LEF_FILES="$$(LEF_FILES) $$(PORT_LEF)" \
	TIMING_DEF=$$(TOP_FINAL)/final.def TIMING_SPEF=$$(TOP_BUILD)/final_flat.spef SDC_FILES=sdc/hxu_top.$(2).sdc \
	TIMING_REPORT=$$(TOP_BUILD)/final_timing_$(2)_$(1).rpt
$$(call stamp,$$(TOP_STAMP)/timing_$(2)_$(1),$$(TOP_FINAL)/final.def $$(TOP_BUILD)/final_flat.spef \
	sdc/hxu_top.$(2).sdc flow/timing.tcl $$(PORT_LEF) $$(PORT_LIB_$(1)) $$(FLOW_STAMPS),$$(FLOW_ENV) $$(TOP_TIMING_ENV_$(1)_$(2)))
$$(TOP_BUILD)/final_timing_$(2)_$(1).rpt: $$(STAMPS)/$$(TOP_STAMP)/timing_$(2)_$(1)
	$$(TOP_TIMING_ENV_$(1)_$(2)) $$(OPENROAD) $$(basename $$@).log flow/timing.tcl > /dev/null \
		|| { tail -30 $$(basename $$@).log; false; }
endef
$(foreach corner,$(SPEF_CORNERS),$(foreach mode,$(TIMING_MODES),$(eval $(call final_timing,$(corner),$(mode)))))

# flat timing of both levels, one corner and one mode to a session
# With several corners in one session the generated clocks' latencies mix, so every corner runs apart.
FLAT = $(BUILD)/flat
FLAT_CORNERS = ss ff
FLAT_MODES = func shift
PARTITIONS = $(foreach index,0 1 2 3 4 5 6 7,u_port$(index))
FLAT_LIB_ss = $(LIB_SLOW)
FLAT_LIB_ff = $(LIB_FF)
FLAT_SLACK = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner)_$(mode)_slack.rpt))
FLAT_TRUNK = $(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(corner)_trunk.tsv)

.PHONY: flat-timing trunk-report check-flat
flat-timing: $(FLAT_SLACK)

define flat_session
FLAT_ENV_$(1)_$(2) = DESIGN=hxu_top BUILD_DIR=$(FLAT) CORNER=$(1) MODE=$(2) LIB_FILES="$(FLAT_LIB_$(1))" \
	SDC_FILES=sdc/hxu_top.$(2).sdc PORT_NETLIST=$(PORT_FINAL)/final.v TOP_NETLIST=$(TOP_FINAL)/final.v \
	PARTITIONS="$(PARTITIONS)" PORT_SPEF=$(PORT)/final_$(1).spef TOP_SPEF=$(TOP_BUILD)/final_$(1).spef
$$(call stamp,flat/$(1)_$(2),$(PORT_FINAL)/final.v $(TOP_FINAL)/final.v \
	$(PORT)/final_$(1).spef $(TOP_BUILD)/final_$(1).spef sdc/hxu_top.$(2).sdc \
	scripts/flat_timing.tcl flow/read.tcl flow/hxu_top/settings.tcl $(FLOW_STAMPS), \
	$$(FLOW_ENV) $$(FLAT_ENV_$(1)_$(2)))
$(FLAT)/$(1)_$(2)_slack.rpt: $(STAMPS)/flat/$(1)_$(2)
	@mkdir -p $(FLAT)
	$$(FLAT_ENV_$(1)_$(2)) $(PNR) $(FLAT)/$(1)_$(2).log scripts/flat_timing.tcl > /dev/null \
		|| { tail -30 $(FLAT)/$(1)_$(2).log; false; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

# the functional sessions also measure the trunk
$(FLAT_TRUNK): $(FLAT)/%_trunk.tsv: $(FLAT)/%_func_slack.rpt

# standard-cell power of the workload run's sustained and idle windows, from the RTL's register, port and
# clock gate activity on the flat netlist; the target is judged at the typical corner
# The slow corner's SPEF serves every corner, since the kit's rules give one extraction.
POWER_BUILD = $(BUILD)/power
POWER_CORNER = tt
POWER_CORNERS = tt ss
POWER_LIB_tt = $(LIB_TT)
POWER_LIB_ss = $(LIB_SLOW)
POWER_ACTIVITY = $(POWER_BUILD)/sustained_activity.tsv $(POWER_BUILD)/idle_activity.tsv

.PHONY: idle-power
idle-power: $(foreach corner,$(POWER_CORNERS),$(POWER_BUILD)/power_$(corner).tsv)

POWER_ACTIVITY_ARGS = --vcd $(POWER_BUILD)/workload.vcd --log $(POWER_BUILD)/workload.log --out $(POWER_BUILD)

$(call stamp,power/activity,$(addprefix $(POWER_BUILD)/,workload.vcd workload.log) scripts/rtl_activity.py, \
	$(POWER_ACTIVITY_ARGS))
$(POWER_ACTIVITY) $(POWER_BUILD)/windows.tsv &: $(STAMPS)/power/activity
	python3 scripts/rtl_activity.py $(POWER_ACTIVITY_ARGS)

define power_session
POWER_ENV_$(1) = BUILD_DIR=$(POWER_BUILD) CORNER=$(1) LIB_FILES="$(POWER_LIB_$(1))" SDC_FILES=sdc/hxu_top.func.sdc \
	PORT_NETLIST=$(PORT_FINAL)/final.v TOP_NETLIST=$(TOP_FINAL)/final.v PARTITIONS="$(PARTITIONS)" \
	PORT_SPEF=$(PORT)/final_ss.spef TOP_SPEF=$(TOP_BUILD)/final_ss.spef
$$(call stamp,power/$(1),$(POWER_ACTIVITY) $(PORT_FINAL)/final.v $(TOP_FINAL)/final.v $(PORT)/final_ss.spef \
	$(TOP_BUILD)/final_ss.spef sdc/hxu_top.func.sdc scripts/idle_power.tcl $(FLOW_STAMPS), \
	$$(FLOW_ENV) $$(POWER_ENV_$(1)))
$(POWER_BUILD)/power_$(1).tsv $(POWER_BUILD)/power_$(1)_trunk.tsv &: $(STAMPS)/power/$(1)
	$$(POWER_ENV_$(1)) $(PNR) $(POWER_BUILD)/power_$(1).log scripts/idle_power.tcl > /dev/null \
		|| { tail -30 $(POWER_BUILD)/power_$(1).log; false; }
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_session,$(corner))))

trunk-report: $(FLAT)/trunk.csv
$(FLAT)/trunk.csv $(FLAT)/trunk.txt &: $(FLAT_TRUNK) $(POWER_BUILD)/power_$(POWER_CORNER)_trunk.tsv scripts/trunk_report.py
	python3 scripts/trunk_report.py --out $(FLAT)/trunk.csv --summary $(FLAT)/trunk.txt $(FLAT_TRUNK) \
		$(POWER_BUILD)/power_$(POWER_CORNER)_trunk.tsv
	cat $(FLAT)/trunk.txt

# every target of flat timing, the trunk and idle power; fails on a miss or on a missing figure
check-flat: $(FLAT_SLACK) $(FLAT)/trunk.csv
	python3 scripts/check_flat.py --flat $(FLAT) --table $(FLAT)/trunk.csv
