HANDOFF = $(BUILD)/handoff

.PHONY: handoff views-top check-pin-order

# abstract and timing models of the top
# Each model is written in a session of its own with one corner loaded, from the functional constraints
# without the input drivers, because a driving cell would be counted into every arc.
TOP_MODEL_SDC = $(TOP_BUILD)/hxu_top.model.sdc
TOP_VIEW_READ = $(TOP_BUILD)/final.odb flow/views.tcl $(TOP_MODEL_SDC) $(TOP_READ)

TOP_VIEW_lef = VIEW=lef
TOP_VIEW_ss = VIEW=ss SDC_FILES=$(TOP_MODEL_SDC) LIB_FILES="$(LIB_SLOW) $(PORT)/hxu_port_ss.lib"
TOP_VIEW_tt = VIEW=tt SDC_FILES=$(TOP_MODEL_SDC) LIB_FILES="$(LIB_TT) $(PORT)/hxu_port_tt.lib"
TOP_VIEW_ff = VIEW=ff SDC_FILES=$(TOP_MODEL_SDC) LIB_FILES="$(LIB_FF) $(PORT)/hxu_port_ff.lib"

views-top: $(TOP_BUILD)/hxu_top.lef $(foreach corner,ss tt ff,$(TOP_BUILD)/hxu_top_$(corner).lib)

$(TOP_MODEL_SDC): $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(call stamp,$(TOP_STAMP)/lef,$(TOP_VIEW_READ),$(FLOW_ENV) $(TOP_ENV) $(TOP_VIEW_lef))
$(TOP_BUILD)/hxu_top.lef: $(STAMPS)/$(TOP_STAMP)/lef
	$(TOP_ENV) $(TOP_VIEW_lef) $(call pnr_stage,flow/views.tcl)

define top_lib
$$(call stamp,$$(TOP_STAMP)/lib_$(1),$$(TOP_VIEW_READ) $$(PORT)/hxu_port_$(1).lib,$$(FLOW_ENV) $$(TOP_ENV) $$(TOP_VIEW_$(1)))
$$(TOP_BUILD)/hxu_top_$(1).lib: $$(STAMPS)/$$(TOP_STAMP)/lib_$(1)
	$$(TOP_ENV) $$(TOP_VIEW_$(1)) $$(call pnr_stage,flow/views.tcl)
endef
$(foreach corner,ss tt ff,$(eval $(call top_lib,$(corner))))

# each mode's constraints as one file
$(HANDOFF)/hxu_port.func.sdc: $(PORT_SDC_FUNC)
$(HANDOFF)/hxu_port.shift.sdc: $(PORT_SDC_SHIFT)
$(HANDOFF)/hxu_top.func.sdc: $(TOP_SDC_FUNC)
$(HANDOFF)/hxu_top.shift.sdc: $(TOP_SDC_SHIFT)
HANDOFF_SDC = $(foreach level,hxu_port hxu_top,$(foreach mode,func shift,$(HANDOFF)/$(level).$(mode).sdc))
$(HANDOFF_SDC):
	@mkdir -p $(@D)
	cat $^ > $@

# copies of the built views
HANDOFF_VIEWS = $(HANDOFF_SDC)

# $(call handoff_copy,NAME,SOURCE)
define handoff_copy
HANDOFF_VIEWS += $(HANDOFF)/$(1)
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,hxu_top.gds,$(TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,hxu_top.lef,$(TOP_BUILD)/hxu_top.lef))
$(eval $(call handoff_copy,hxu_top.v,$(TOP_BUILD)/final.v))
$(eval $(call handoff_copy,hxu_port.lef,$(PORT)/hxu_port.lef))
$(eval $(call handoff_copy,hxu_port.v,$(PORT)/final.v))
$(foreach corner,ss tt ff,$(eval $(call handoff_copy,hxu_top_$(corner).lib,$(TOP_BUILD)/hxu_top_$(corner).lib)) \
	$(eval $(call handoff_copy,hxu_port_$(corner).lib,$(PORT)/hxu_port_$(corner).lib)))
$(foreach corner,$(SPEF_CORNERS),$(eval $(call handoff_copy,hxu_top_$(corner).spef,$(TOP_BUILD)/final_$(corner).spef)) \
	$(eval $(call handoff_copy,hxu_port_$(corner).spef,$(PORT)/final_$(corner).spef)))

# pin order of the top's south edge, and its check on the routed top
$(HANDOFF)/hxu_top.pin_order: scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --design hxu_top -o $@

$(HANDOFF)/pin_order.rpt: $(HANDOFF)/hxu_top.pin_order $(TOP_BUILD)/final.def scripts/check_pin_order.py
	python3 scripts/check_pin_order.py --order $< --def $(TOP_BUILD)/final.def > $@ || { cat $@; false; }
	cat $@

check-pin-order: $(HANDOFF)/pin_order.rpt

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/hxu_top.pin_order $(HANDOFF)/pin_order.rpt
	@ls -l $(HANDOFF)
