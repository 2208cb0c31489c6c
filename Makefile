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

PORT_SDC_FUNC = sdc/hxu_port.func.sdc sdc/hxu_port.drivers.sdc
PORT_SDC_SHIFT = sdc/hxu_port.shift.sdc sdc/hxu_port.drivers.sdc
PORT_KEEP = hxu_clock_gate hxu_clock_mux

PORT = $(BUILD)/hxu_port

.PHONY: all ci synth-port floorplan-port place-port early-port ci-flow ci-equiv clean-port

all: place-port

include tools/flow.mk
-include flow/top.mk
-include tools/bench.mk
-include tools/fifo_test.mk

ci: ci-flow ci-equiv early-port

synth-port: $(PORT)/synth.v
floorplan-port: $(PORT)/2_pdn.odb
place-port: $(PORT)/5_place.def

flow/hxu_port/pin_order.cfg: scripts/pin_order.py
	python3 scripts/pin_order.py --design hxu_port -o $@

clean-port:
	rm -rf $(PORT)

early-port: $(PORT)/5_place.def
	signoff run signoff/hxu_port.toml --early $<
