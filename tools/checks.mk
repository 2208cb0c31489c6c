# the project's own short checks that need the simulator

RESET_X_BUILD := build/reset_x
RESET_X_SOURCES := tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v rtl/hxu_pkg.sv \
  $(filter-out rtl/hxu_pkg.sv,$(sort $(wildcard rtl/*.sv))) tests/reset_x/reset_x_tb.sv
RESET_X_RTL ?= $(RESET_X_SOURCES)

.PHONY: reset-x

# four-state run from power-up: no control output may be unknown once reset has acted
reset-x:
	mkdir -p $(RESET_X_BUILD)
	poppy sim --cache $(RESET_X_BUILD)/cache --top reset_x_tb --seed 1 $(RESET_X_RTL) > $(RESET_X_BUILD)/run.log 2>&1; \
	  status=$$?; tail -n 3 $(RESET_X_BUILD)/run.log; \
	  grep -q '^RESET X PASS' $(RESET_X_BUILD)/run.log && [ $$status -eq 0 ]
