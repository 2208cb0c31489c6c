SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_PORT = \
	rtl/hxu_pkg.sv \
	rtl/hxu_clock_gate.sv \
	rtl/hxu_clock_mux.sv \
	rtl/hxu_sync.sv \
	rtl/hxu_reset_sync.sv \
	rtl/hxu_core_check.sv \
	rtl/hxu_ingress_fifo.sv \
	rtl/hxu_egress_fifo.sv \
	rtl/hxu_port.sv

# kit views, slow corner first for synthesis and placement
VT_TAGS = RVT LVT SLVT
LIB_SLOW = $(foreach vt,$(VT_TAGS),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LEF_FILES = \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

# flops and clock cells come from rvt only, small cells block pin access, and DFFHQx4 has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

# fast and typical corners for clock tree, routing and the timing views
LIB_FF = $(subst _SS_,_FF_,$(LIB_SLOW))
LIB_TT = $(subst _SS_,_TT_,$(LIB_SLOW))

PORT_SDC_FUNC = sdc/hxu_port.func.sdc sdc/hxu_port.drivers.sdc
PORT_SDC_SHIFT = sdc/hxu_port.shift.sdc sdc/hxu_port.drivers.sdc
PORT_KEEP = hxu_clock_gate hxu_clock_mux

PORT = $(BUILD)/hxu_port

# extraction and timing as sign-off reads a layout
OPENROAD = openroad -threads $(THREADS) -no_init -exit -log

.PHONY: all ci ci-reference ci-fifo ci-top signoff check-targets early-top synth-port floorplan-port place-port cts-port groute-port route-port final-port gds-port \
	lef-port lib-port handoff-port picture-port signoff-port early-port ci-flow ci-equiv ci-stamps clean-port

all: place-port

include flow/stamps.mk
include tools/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include tools/bench.mk
-include tools/fifo_test.mk
-include tools/checks.mk
-include tools/scan.mk
-include tools/power.mk
-include model/Makefile.model

# every check of CI, the cheap ones first
ci: ci-reference ci-stamps ci-fifo reset-x ci-signoff-port ci-signoff-top ci-flow ci-equiv early-port ci-top

ci-reference:
	python3 -m pytest -q tests/test_reference.py tests/test_check_flat.py \
		tests/test_check_pin_order.py tests/test_cell_purpose.py

ci-fifo:
	bash tests/fifo/run.sh

ci-stamps:
	bash tests/stamps/run.sh

# design, bench and mutants of each level, before any layout
ci-signoff-%:
	signoff run signoff/hxu_$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_$* -j $(THREADS)

early-top: $(TOP_BUILD)/5_place.def
	signoff run signoff/hxu_top.toml --early $< --out $(BUILD)/signoff/early_top

# CI places a top of its own on views of the placed partition, so that it needs no routed partition
CI_TOP_BUILD = $(BUILD)/hxu_top_ci

ci-top: $(PORT)/5_place.def
	$(MAKE) --no-print-directory TOP_BUILD=$(CI_TOP_BUILD) TOP_PARTITION=placed place-top check-floorplan early-top

synth-port: $(PORT)/synth.v
floorplan-port: $(PORT)/2_pdn.odb
place-port: $(PORT)/5_place.def
cts-port: $(PORT)/6_cts.odb
groute-port: $(PORT)/7_groute.odb
route-port: $(PORT)/8_route.odb
final-port: $(PORT)/final.def
gds-port: $(PORT)/final.gds
lef-port: $(PORT)/hxu_port.lef
lib-port: $(PORT)/hxu_port_ss.lib $(PORT)/hxu_port_tt.lib $(PORT)/hxu_port_ff.lib
handoff-port: gds-port lef-port lib-port
picture-port: runs/hxu_port_route.png

flow/hxu_port/pin_order.cfg: scripts/pin_order.py
	python3 scripts/pin_order.py --design hxu_port -o $@

clean-port:
	rm -rf $(PORT)

early-port: $(PORT)/5_place.def
	signoff run signoff/hxu_port.toml --early $< --out $(BUILD)/signoff/early_port

# clock tree, routing and finishing of the partition, repaired and timed at the slow and the fast corner; the
# clock tree stage also repairs hold at the core outputs under the shift constraints
PORT_CORNERS = LIB_FAST_FILES="$(LIB_FF)"
PORT_SHIFT = SHIFT_SDC_FILES="$(PORT_SDC_SHIFT)"

PORT_ROUTE_READ = $(PORT_READ) scripts/utilization.tcl

$(call stamp,hxu_port/6_cts,$(PORT)/5_place.odb flow/cts.tcl flow/hxu_port/clock_tree.tcl $(PORT_SDC_SHIFT) \
	$(PORT_ROUTE_READ),$(PORT_ENV) $(PORT_CORNERS) $(PORT_SHIFT))
$(PORT)/6_cts.odb: $(STAMPS)/hxu_port/6_cts
	$(PORT_STAGE_ENV) $(PORT_CORNERS) $(PORT_SHIFT) $(call pnr_stage,flow/cts.tcl)

$(call stamp,hxu_port/7_groute,$(PORT)/6_cts.odb flow/global_route.tcl $(PORT_ROUTE_READ),$(PORT_ENV) $(PORT_CORNERS))
$(PORT)/7_groute.odb: $(STAMPS)/hxu_port/7_groute
	$(PORT_STAGE_ENV) $(PORT_CORNERS) $(call pnr_stage,flow/global_route.tcl)

$(call stamp,hxu_port/8_route,$(PORT)/7_groute.odb flow/detail_route.tcl $(PORT_ROUTE_READ),$(PORT_ENV) $(PORT_CORNERS))
$(PORT)/8_route.odb: $(STAMPS)/hxu_port/8_route
	$(PORT_STAGE_ENV) $(PORT_CORNERS) $(call pnr_stage,flow/detail_route.tcl)

$(call stamp,hxu_port/final,$(PORT)/8_route.odb flow/finish.tcl $(PORT_ROUTE_READ),$(PORT_ENV) $(PORT_CORNERS))
$(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v $(PORT)/final_tree.rpt &: $(STAMPS)/hxu_port/final
	$(PORT_STAGE_ENV) $(PORT_CORNERS) $(call pnr_stage,flow/finish.tcl)

# GDS, merged from the routed DEF and the kit's cell layouts by the platform's KLayout script. KLayout reads
# the LEF files named in the technology file relative to the DEF's folder, so the copy is made for that folder.
PORT_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LEF_FILES) --reference-dir $$(realpath $(@D))

PORT_GDS_OPTIONS = -rd design_name=hxu_port -rd in_files="$(PORT_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	-rd tech_file=$(PORT)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py

$(call stamp,hxu_port/gds,$(PORT)/final.def $(PORT)/klayout.lyt $(FLOW_HOME)/util/def2stream.py $(STAMPS)/kit, \
	$(PORT_GDS_OPTIONS))
$(PORT)/final.gds: $(STAMPS)/hxu_port/gds
	klayout -zz -rd in_def=$$(realpath $(PORT)/final.def) -rd out_file=$@ $(PORT_GDS_OPTIONS) > $(PORT)/gds.log 2>&1 \
		|| { tail -20 $(PORT)/gds.log; false; }

# hand-off views, each in a session of its own with one corner, from constraints without the port drivers
PORT_VIEW_READ = $(PORT)/final.odb $(PORT)/final_flat.spef flow/views.tcl $(PORT_READ)

PORT_VIEW_lef = VIEW=lef
PORT_VIEW_ss = VIEW=ss SDC_FILES=sdc/hxu_port.func.sdc
PORT_VIEW_tt = VIEW=tt SDC_FILES=sdc/hxu_port.func.sdc LIB_FILES="$(LIB_TT)"
PORT_VIEW_ff = VIEW=ff SDC_FILES=sdc/hxu_port.func.sdc LIB_FILES="$(LIB_FF)"

$(call stamp,hxu_port/lef,$(PORT_VIEW_READ),$(PORT_ENV) $(PORT_VIEW_lef))
$(PORT)/hxu_port.lef: $(STAMPS)/hxu_port/lef
	$(PORT_STAGE_ENV) $(PORT_VIEW_lef) $(call pnr_stage,flow/views.tcl)

define port_lib
$$(call stamp,hxu_port/lib_$(1),$$(PORT_VIEW_READ),$$(PORT_ENV) $$(PORT_VIEW_$(1)))
$$(PORT)/hxu_port_$(1).lib: $$(STAMPS)/hxu_port/lib_$(1)
	$$(PORT_STAGE_ENV) $$(PORT_VIEW_$(1)) $$(call pnr_stage,flow/views.tcl)
endef
$(foreach corner,ss tt ff,$(eval $(call port_lib,$(corner))))

runs/hxu_port_route.png: $(PORT)/final.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(PORT)/picture.log 2>&1 \
		|| { tail -20 $(PORT)/picture.log; false; }

# the whole sign-off run of the partition takes tens of minutes
signoff-port: $(PORT)/final.def $(PORT)/final.gds
	signoff run signoff/hxu_port.toml --out $(BUILD)/signoff/hxu_port -j $(THREADS) $(SIGNOFF_FLAGS)

# both levels from the sources to GDS, then the whole sign-off run of each, partition first, with its figures
# recorded, and the project's own checks of the layouts. The partition's run goes alongside the top's layout,
# which needs only its views. Every check runs after a failure too, and the table at the end gives each verdict.
SIGNOFF_CHECKS = signoff-top check-flat trunk-report idle-power check-targets scan-shift-port scan-shift-top reset-x

# a dry run (make -n) marks each check as such instead of passed
SIGNOFF_PASS = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry-run,pass)

signoff: gds-port lef-port lib-port
	@mkdir -p $(BUILD)/signoff; \
	table=$(BUILD)/signoff/checks.txt; \
	failed=0; \
	printf '%-16s %-8s %s\n' check verdict seconds > $$table; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-port SIGNOFF_FLAGS=--record > $(BUILD)/signoff/signoff_port.log 2>&1 & \
	partition=$$!; \
	if $(MAKE) --no-print-directory gds-top; then layout=ok; else layout=FAIL; failed=1; fi; \
	if wait $$partition; then verdict=$(SIGNOFF_PASS); else verdict=FAIL; failed=1; fi; \
	tail -5 $(BUILD)/signoff/signoff_port.log; \
	printf '%-16s %-8s %d\n' signoff-port $$verdict $$(( $$(date +%s) - start )) >> $$table; \
	printf '%-16s %-8s %d\n' gds-top $$layout $$(( $$(date +%s) - start )) >> $$table; \
	for check in $(SIGNOFF_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check SIGNOFF_FLAGS=--record; then verdict=$(SIGNOFF_PASS); else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %-8s %d\n' $$check $$verdict $$(( $$(date +%s) - start )) >> $$table; \
	done; \
	echo; cat $$table; \
	exit $$failed

check-targets: $(PORT)/final.def $(TOP_BUILD)/final.def
	python3 scripts/check_targets.py $(PORT)/final.def
	python3 scripts/check_targets.py --outline $(TOP_BUILD)/final.def

# kit files, with the procedures that the constraints source
KIT_FILES = $(LIB_SLOW) $(LIB_FF) $(LIB_TT) $(LEF_FILES) $(PORT_GDS_CELLS) $(SIGNOFF_SDC_DIR)/sdc.tcl \
	$(addprefix $(PLATFORM_DIR)/,setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl)
$(call stamp,kit,$(KIT_FILES))
