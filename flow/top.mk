TOP_BUILD = $(BUILD)/hxu_top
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
	rtl/hxu_link_in.sv \
	rtl/hxu_top.sv

TOP_SDC_FUNC = sdc/hxu_top.func.sdc
TOP_SDC_SHIFT = sdc/hxu_top.shift.sdc
# Banks and links stay whole, so that the floorplan can give each of them a region by name.
TOP_KEEP = hxu_clock_gate hxu_clock_mux hxu_bank hxu_link_in

.PHONY: views-port synth-top floorplan-top place-top ci-flow-top check-floorplan clean-top

views-port: $(TOP_VIEWS)/hxu_port_slow.lib $(TOP_VIEWS)/hxu_port_fast.lib
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/5_place.def
ci-flow-top: $(TOP_BUILD)/4_checks.rpt
	cat $<

# partition views
# The top reads the partition as a hard macro: an abstract and one timing model per corner, each written in a
# session of its own from the placed partition. The partition's hand-off views take their place once they
# exist. Variables are passed on the command line, so that a partition stage built on the way keeps its own.
PORT_LEF = $(firstword $(wildcard $(PORT)/hxu_port.lef) $(TOP_VIEWS)/hxu_port.lef)
PORT_LIB_SLOW = $(firstword $(wildcard $(PORT)/hxu_port_ss.lib) $(TOP_VIEWS)/hxu_port_slow.lib)
PORT_VIEW_ENV = VIEW_DIR=$(TOP_VIEWS) PARTITION_DB=$(PORT)/5_place.odb PARTITION_SDC=sdc/hxu_port.func.sdc

$(TOP_VIEWS)/hxu_port.lef $(TOP_VIEWS)/hxu_port_slow.lib &: $(PORT)/5_place.odb flow/hxu_top/views.tcl sdc/hxu_port.func.sdc
	@mkdir -p $(TOP_VIEWS)
	$(PORT_VIEW_ENV) CORNER=slow LIB_FILES="$(LIB_SLOW)" \
		$(PNR) $(TOP_VIEWS)/slow.log flow/hxu_top/views.tcl > /dev/null || { tail -30 $(TOP_VIEWS)/slow.log; false; }

$(TOP_VIEWS)/hxu_port_fast.lib: $(PORT)/5_place.odb flow/hxu_top/views.tcl sdc/hxu_port.func.sdc
	@mkdir -p $(TOP_VIEWS)
	$(PORT_VIEW_ENV) CORNER=fast LIB_FILES="$(LIB_FF)" \
		$(PNR) $(TOP_VIEWS)/fast.log flow/hxu_top/views.tcl > /dev/null || { tail -30 $(TOP_VIEWS)/fast.log; false; }

# synthesis
TOP_SYNTH_ENV = TOP=hxu_top OUT_DIR=$(TOP_BUILD) RTL_FILES="$(RTL_TOP)" SDC_FILES="$(TOP_SDC_FUNC)" \
	LIB_FILES="$(LIB_SLOW) $(PORT_LIB_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" KEEP_MODULES="$(TOP_KEEP)"

$(TOP_BUILD)/synth.v: $(RTL_TOP) $(TOP_SDC_FUNC) $(PORT_LIB_SLOW) tools/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(@D)/synth_stages
	$(TOP_SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
	cat $(@D)/synth_count.rpt

# layout stages
TOP_ENV = DESIGN=hxu_top BUILD_DIR=$(TOP_BUILD) SDC_FILES="$(TOP_SDC_FUNC)" \
	LEF_FILES="$(LEF_FILES) $(PORT_LEF)" LIB_FILES="$(LIB_SLOW) $(PORT_LIB_SLOW)"
TOP_LEVEL = $(wildcard flow/hxu_top/*.tcl) flow/hxu_top/pin_order.cfg $(PORT_LEF)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v flow/floorplan.tcl flow/read.tcl $(TOP_LEVEL)
	$(TOP_ENV) $(call pnr_stage,flow/floorplan.tcl)
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb flow/pdn.tcl
	$(TOP_ENV) $(call pnr_stage,flow/pdn.tcl)
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_pdn.odb flow/scan_swap.tcl
	$(TOP_ENV) $(call pnr_stage,flow/scan_swap.tcl)
$(TOP_BUILD)/4_gpl.odb: $(TOP_BUILD)/3_scan.odb flow/global_place.tcl
	$(TOP_ENV) $(call pnr_stage,flow/global_place.tcl)
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_gpl.odb flow/detail_place.tcl
	$(TOP_ENV) $(call pnr_stage,flow/detail_place.tcl)
$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.odb
$(TOP_BUILD)/4_checks.rpt: $(TOP_BUILD)/4_gpl.odb flow/checks.tcl
	$(TOP_ENV) CHECK_STAGE=4_gpl $(call pnr_stage,flow/checks.tcl)

flow/hxu_top/pin_order.cfg: scripts/pin_order.py
	python3 scripts/pin_order.py --design hxu_top -o $@

# floorplan and scan targets of both levels
check-floorplan: $(TOP_BUILD)/5_place.def $(PORT)/5_place.def
	python3 scripts/check_floorplan.py --top $(TOP_BUILD)/5_place.def --partition $(PORT)/5_place.def \
		--lef $(LEF_FILES) $(PORT_LEF)

clean-top:
	rm -rf $(TOP_BUILD)/synth* $(TOP_BUILD)/[0-9]_*
