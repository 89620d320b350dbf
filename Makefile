include tools/tools.mk

DESIGN = oatmeal_vqa
THREADS ?= 4
BUILD = build/$(DESIGN)
STAMPS = $(BUILD)/stamps
FILE_LIST = rtl/files.f
COLUMNS ?=
PARAMETERS = $(if $(COLUMNS),COLUMNS=$(COLUMNS))

export PLATFORM_DIR THREADS
export RESULTS_DIR = $(BUILD)
export NETLIST = $(BUILD)/synth/$(DESIGN).v

# the layout is built and checked at the 1.6 GHz grade, and the 1.485 GHz grade reads it with its own constraints
FUNC_SDC = constraints/$(DESIGN)_1600.func.sdc
BASE_FUNC_SDC = constraints/$(DESIGN).func.sdc
SHIFT_SDC = constraints/$(DESIGN).shift.sdc
MODE_SDCS = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
export SYNTH_SDC = $(FUNC_SDC)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
LIST_ROOT = $(patsubst %/,%,$(dir $(FILE_LIST)))/..
RTL_FILES = $(addprefix $(LIST_ROOT)/,$(shell sed -e 's/\#.*//' -e 's|//.*||' $(FILE_LIST)))
SDC_FILES = $(FUNC_SDC) $(BASE_FUNC_SDC) $(SHIFT_SDC)
COMMON = flow/settings.tcl tools/tools.mk tools/layout_options.tcl

SYNTH_INPUTS = $(FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) tools/tools.mk
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/grid.tcl
PLACE_SCRIPTS = flow/global_place.tcl flow/spares.tcl flow/spare_rules.tcl flow/scan.tcl flow/repair.tcl flow/clone.tcl flow/broadcast.tcl signoff/oatmeal_vqa.toml
CTS_SCRIPTS = flow/cts.tcl flow/shift_hold.tcl flow/scan.tcl
ROUTE_SCRIPTS = flow/global_route.tcl flow/detail_route.tcl flow/eco.tcl flow/drain_balance.tcl flow/eco_shift.tcl flow/threshold.tcl
FINAL_SCRIPTS = flow/fill.tcl flow/final.tcl flow/merge_gds.py signoff/oatmeal_vqa.toml

.PHONY: synth floorplan place cts route final clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# content stamps: a .sum file is rewritten only when the inputs of its stage change; each make call writes its own
# temporary file and renames it, so that two calls at once never take each other's file
define content_sum
	@mkdir -p $(STAMPS)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo "$(PARAMETERS)"; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# one stage at a time in a build folder: a make call that would start a stage while another call runs one stops
define locked
	flock -n -E 75 $(STAMPS)/flow.lock bash -o pipefail -c '$(1) > $(2) 2>&1'; status=$$?; \
	if [ $$status -eq 75 ]; then echo "$(3): another make call is running a stage in $(BUILD), so this call stops"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -30 $(2); exit 1; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call content_sum,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sum: FORCE
	$(call content_sum,$(FLOORPLAN_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/synth.sum)
$(STAMPS)/place.sum: FORCE $(STAMPS)/floorplan.sum
	$(call content_sum,$(PLACE_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/floorplan.sum)
$(STAMPS)/cts.sum: FORCE $(STAMPS)/place.sum
	$(call content_sum,$(CTS_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/place.sum)
$(STAMPS)/route.sum: FORCE $(STAMPS)/cts.sum
	$(call content_sum,$(ROUTE_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/cts.sum)
$(STAMPS)/final.sum: FORCE $(STAMPS)/route.sum
	$(call content_sum,$(FINAL_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/route.sum)
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth
	@$(call locked,$(SYNTH) $(BUILD)/synth $(FILE_LIST) $(THREADS) $(PARAMETERS),$(BUILD)/synth/log.txt,synthesis)
	cat $(BUILD)/synth/cells_by_unit.txt
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)
	$(call run_stage,2_2_macros,flow/macros.tcl)
	$(call run_stage,2_3_pins,flow/pins.tcl)
	$(call run_stage,2_4_taps,flow/taps.tcl)
	$(call run_stage,2_5_grid,flow/grid.tcl)
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(call run_stage,3_1_global_place,flow/global_place.tcl)
	$(call run_stage,3_2_spares,flow/spares.tcl)
	$(call run_stage,3_3_repair,flow/repair.tcl)
	$(call run_stage,3_4_clone,flow/clone.tcl)
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(call run_stage,4_1_cts,flow/cts.tcl)
	$(call run_stage,4_2_shift_hold,flow/shift_hold.tcl)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	$(call run_stage,5_1_global_route,flow/global_route.tcl)
	$(call run_stage,5_2_detail_route,flow/detail_route.tcl)
	$(call run_stage,5_3_eco_shift,flow/eco_shift.tcl)
	$(call run_stage,5_4_eco,flow/eco.tcl)
	$(call run_stage,5_5_threshold,flow/threshold.tcl)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/route.done
	$(call run_stage,6_1_fill,flow/fill.tcl)
	$(call run_stage,6_2_final,flow/final.tcl)
	@$(call locked,$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds,$(BUILD)/logs/6_3_gds.log,GDS merge)
	touch $@

define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "stage $(1)"
	@$(call locked,$(PNR) $(2),$(BUILD)/logs/$(1).log,stage $(1))
endef

clean-flow:
	rm -rf $(STAMPS)

# project checks of the layout: clones, drain stage balance, clocks, floorplan and scan targets
FAULTS = tests/cases/faults
FAULT_BUILD = $(BUILD)/faults
ROUTED = $(BUILD)/5_5_threshold.odb
ROUTED_DRC = $(BUILD)/reports/5_4_eco_drc.rpt
SPEF ?=

.PHONY: clone-record stage-slack clock-report design-check route-gate check-faults

clone-record: $(STAMPS)/place.done
	DATABASE=$(BUILD)/3_4_clone.odb $(PNR) scripts/clone_record.tcl

stage-slack: $(STAMPS)/route.done
	DATABASE=$(ROUTED) SPEF=$(SPEF) $(PNR) scripts/stage_slack.tcl

clock-report: $(STAMPS)/route.done
	for mode_sdc in $(MODE_SDCS); do for corner in slow fast; do \
	  DATABASE=$(ROUTED) SDC=$${mode_sdc#*:} CORNER=$$corner OUTPUT=$(BUILD)/reports/clock.$${mode_sdc%%:*}.$$corner.csv \
	  $(PNR) scripts/clock_report.tcl || exit 1; done; done

# routed database: router violations, unrouted nets, macros, supply pins and the flow's own slack in each mode
# the func mode is timed at 1.6 GHz only, because the 1.485 GHz constraints differ in the core period alone (sdc-grades)
route-gate: $(STAMPS)/route.done
	status=0; for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  DATABASE=$(ROUTED) DRC_REPORT=$(ROUTED_DRC) SDC=$$sdc $(PNR) scripts/route_gate.tcl || status=1; \
	done; exit $$status

design-check: $(STAMPS)/route.done
	DATABASE=$(BUILD)/2_1_floorplan.odb $(PNR) scripts/design_check.tcl
	DATABASE=$(ROUTED) $(PNR) scripts/design_check.tcl
	DATABASE=$(ROUTED) $(PNR) scripts/slvt_share.tcl

# a check passes here only by failing on its bad input with every line named
define expect_failure
	@if $(1) > $(FAULT_BUILD)/$(2).log 2>&1; then echo "$(2): a bad input passed"; exit 1; fi
	@for line in $(3); do grep -q -e "$$line" $(FAULT_BUILD)/$(2).log || { echo "$(2): no line '$$line'"; tail -5 $(FAULT_BUILD)/$(2).log; exit 1; }; done
	@echo "$(2): fails as it should"
endef

define fault_database
	DATABASE=$(1) FAULT_DATABASE=$(FAULT_BUILD)/$(2).odb $(PNR) $(FAULTS)/$(2).tcl > $(FAULT_BUILD)/$(2).log 2>&1
endef

check-faults: $(STAMPS)/route.done
	@mkdir -p $(FAULT_BUILD)
	$(call fault_database,$(BUILD)/2_1_floorplan.odb,floorplan_edits)
	$(call fault_database,$(ROUTED),layout_edits)
	$(call fault_database,$(ROUTED),slvt_edits)
	$(call fault_database,$(BUILD)/3_3_repair.odb,no_broadcast)
	$(call fault_database,$(ROUTED),route_edits)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/floorplan_edits.odb $(PNR) scripts/design_check.tcl,design_floorplan,^outline.*FAIL ^utilization.*FAIL)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/layout_edits.odb $(PNR) scripts/design_check.tcl,design_layout,^notch.*FAIL ^keep-outs.*FAIL ^orientation.*FAIL ^pins.*FAIL mixes.clocks ends.on unbalanced ^routing.*FAIL)
	$(call expect_failure,SETTINGS=$(FAULTS)/settings.tcl DATABASE=$(ROUTED) $(PNR) scripts/design_check.tcl,design_settings,^settings.*FAIL ^layer-settings.*FAIL)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/slvt_edits.odb $(PNR) scripts/slvt_share.tcl,slvt_share,slvt.share:.FAIL)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/no_broadcast.odb OUTPUT=$(FAULT_BUILD)/clones.csv $(PNR) scripts/clone_record.tcl,clone_record,no.broadcast.register)
	$(call expect_failure,DATABASE=$(BUILD)/3_4_clone.odb SDC=$(FAULTS)/stage_false_path.sdc OUTPUT=$(FAULT_BUILD)/stage.csv $(PNR) scripts/stage_slack.tcl,stage_no_path,stage.4:.no.timed.path)
	$(call expect_failure,DATABASE=$(BUILD)/3_4_clone.odb SDC=$(FAULTS)/classes_false_path.sdc OUTPUT=$(FAULT_BUILD)/classes.csv $(PNR) scripts/path_classes.tcl,classes_no_path,class.sram_read:.no.timed.path path.classes:.FAIL)
	$(call expect_failure,DATABASE=$(BUILD)/3_4_clone.odb SDC=$(FAULTS)/stage_uncertainty.sdc OUTPUT=$(FAULT_BUILD)/stage.csv $(PNR) scripts/stage_slack.tcl,stage_spread,^stage.spread stage.slack:.FAIL)
	$(call expect_failure,DATABASE=$(BUILD)/4_1_cts.odb SDC=$(FAULTS)/clock_slew_limit.sdc CORNER=slow $(PNR) scripts/clock_report.tcl,clock_slew,limit.5.0.ps.FAIL)
	$(call expect_failure,DATABASE=$(BUILD)/3_3_repair.odb CORNER=slow $(PNR) scripts/clock_report.tcl,clock_no_tree,has.no.clock.tree)
	$(call expect_failure,RESULTS_DIR=$(FAULT_BUILD) OUTPUT=$(FAULT_BUILD)/cells.csv $(PNR) scripts/cell_origin.tcl,cell_origin_stages,no.*2_1_floorplan.odb cell.origin:.FAIL)
	$(call expect_failure,RESULTS_DIR=$(FAULT_BUILD) NETLIST=rtl/oatmeal_counter.sv OUTPUT=$(FAULT_BUILD)/cells.csv $(PNR) scripts/cell_origin.tcl,cell_origin_netlist,not.understood)
	$(call expect_failure,DATABASE=$(BUILD)/3_4_clone.odb CORNER=slow OUTPUT=$(FAULT_BUILD)/clock_tree.csv $(PNR) scripts/clock_tree.tcl,clock_tree_none,has.no.clock.tree)
	$(call expect_failure,DATABASE=$(BUILD)/4_1_cts.odb SPEF_DIR=$(FAULT_BUILD) OUTPUT=$(FAULT_BUILD)/clock_tree.csv $(PNR) scripts/clock_tree.tcl,clock_tree_spef,no.parasitics)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/route_edits.odb DRC_REPORT=$(FAULTS)/route_drc.rpt SDC=$(FAULTS)/route_slack.sdc PENDING=/dev/null $(PNR) scripts/route_gate.tcl,route_gate,drc.*FAIL unrouted.*FAIL macros.*FAIL supply.*FAIL setup_.*FAIL hold_.*FAIL)
	$(call expect_failure,SIGNOFF_OUT=$(FAULT_BUILD)/none DATABASE=$(ROUTED) OUTPUT=$(FAULT_BUILD)/power_groups.csv $(PNR) scripts/power_groups.tcl,power_groups_missing,no.*power/instances.tsv power.groups:.FAIL)
	$(call expect_failure,SIGNOFF_OUT=$(FAULTS)/power_groups_header DATABASE=$(ROUTED) OUTPUT=$(FAULT_BUILD)/power_groups.csv $(PNR) scripts/power_groups.tcl,power_groups_header,header.not.known power.groups:.FAIL)
	$(call expect_failure,SIGNOFF_OUT=$(FAULTS)/power_groups_truncated DATABASE=$(ROUTED) OUTPUT=$(FAULT_BUILD)/power_groups.csv $(PNR) scripts/power_groups.tcl,power_groups_truncated,line.5.not.understood power.groups:.FAIL)
	$(call expect_failure,SIGNOFF_OUT=$(FAULTS)/power_groups_foreign DATABASE=$(ROUTED) OUTPUT=$(FAULT_BUILD)/power_groups.csv $(PNR) scripts/power_groups.tcl,power_groups_foreign,u_array.no_such_cell are.not.in.instances.tsv power.groups:.FAIL)

# simulations and equivalence of the netlists
.PHONY: scan-shift reset-x equiv equiv-broken

scan-shift: $(STAMPS)/final.done
	sim/scan_shift.sh
reset-x: $(STAMPS)/synth.done
	sim/reset_x.sh
equiv: $(STAMPS)/route.done
	tools/equiv.sh
equiv-broken: $(STAMPS)/route.done
	tools/equiv.sh --broken
	tools/equiv.sh --broken-clone
scan-shift-routed: $(STAMPS)/route.done
	sim/scan_shift.sh

# checks inside the design that no port shows, on the workload run: every result ring write against the
# reference model, and the array enable against busy; each seen failing on its planted fault
.PHONY: inside-check
inside-check:
	sim/inside_check.sh
	@mkdir -p $(FAULT_BUILD)
	$(call expect_failure,sim/inside_check.sh --broken-index,inside_index,RING.CHECK.FAIL.entry)
	$(call expect_failure,sim/inside_check.sh --broken-enable,inside_enable,ENABLE.CHECK.FAIL.busy.0)

# the deciding cycle of WEIGHTED_ONLY, checked inside the pool on the apb run, and seen failing on a pool that
# takes a CONTROL write in the cycle it is accepted
.PHONY: decide-check
decide-check:
	sim/decide_check.sh
	@mkdir -p $(FAULT_BUILD)
	$(call expect_failure,sim/decide_check.sh --broken-bypass,decide_bypass,DECIDE.CHECK.FAIL.WEIGHTED_ONLY.is BENCH.PASS)

# both grades' constraints, configurations and design files against each other, and the same check seen failing
# on copies with the 1.6 GHz setup uncertainty raised, a bench run dropped at 1.6 GHz and the base naming the
# 1.6 GHz design file
.PHONY: sdc-grades
GRADE_FILES = $(SDC_FILES) design.json design_1600.json signoff/$(DESIGN).toml signoff/$(DESIGN)_1600.toml \
  signoff/$(DESIGN).limits.toml signoff/$(DESIGN)_1600.limits.toml
GRADE_FAULT = $(FAULT_BUILD)/grades

sdc-grades:
	python3 scripts/sdc_grades.py
	rm -rf $(GRADE_FAULT)
	mkdir -p $(GRADE_FAULT)
	cp --parents $(GRADE_FILES) $(GRADE_FAULT)
	sed -i 's/^set_clock_uncertainty -setup 20 \[get_clocks clk\]$$/set_clock_uncertainty -setup 25 [get_clocks clk]/' $(GRADE_FAULT)/$(FUNC_SDC)
	sed -i '/"+test=held +cases=tests\/cases",/d' $(GRADE_FAULT)/design_1600.json
	sed -i 's/^design = "design.json"$$/design = "design_1600.json"/' $(GRADE_FAULT)/signoff/$(DESIGN).toml
	! cmp -s $(FUNC_SDC) $(GRADE_FAULT)/$(FUNC_SDC)
	! cmp -s design_1600.json $(GRADE_FAULT)/design_1600.json
	! cmp -s signoff/$(DESIGN).toml $(GRADE_FAULT)/signoff/$(DESIGN).toml
	$(call expect_failure,python3 scripts/sdc_grades.py $(GRADE_FAULT),sdc_grades,line.6.differs:.*-setup.25 bench.plusargs names.design_1600.json sdc.grades:.FAIL)

# unit proof of the register counters, and the same proof seen failing on a counter that drops bit 22
.PHONY: formal-counter
formal-counter:
	formal/counter/run.sh $(BUILD)/formal/counter
	@mkdir -p $(FAULT_BUILD)
	sed 's/count <= count + 32.d1;/count <= (count + 32'"'"'d1) \& ~32'"'"'h0040_0000;/' rtl/oatmeal_counter.sv > $(FAULT_BUILD)/oatmeal_counter.sv
	! cmp -s rtl/oatmeal_counter.sv $(FAULT_BUILD)/oatmeal_counter.sv
	$(call expect_failure,formal/counter/run.sh $(BUILD)/formal/counter_fault $(FAULT_BUILD)/oatmeal_counter.sv,counter_proof,Assert.failed COUNTER.PROOF.FAIL)

# unit proof of the intake's pre-decoded entry enables, and the same proof seen failing with the two next values swapped
.PHONY: formal-intake
formal-intake:
	formal/intake/run.sh $(BUILD)/formal/intake
	@mkdir -p $(FAULT_BUILD)
	sed '/entry_open\[[01]\] <=/y/01/10/' rtl/oatmeal_intake.sv > $(FAULT_BUILD)/oatmeal_intake.sv
	test $$(diff rtl/oatmeal_intake.sv $(FAULT_BUILD)/oatmeal_intake.sv | grep -c '^> *entry_open\[[01]\] <=') -eq 2
	$(call expect_failure,formal/intake/run.sh $(BUILD)/formal/intake_fault $(FAULT_BUILD)/oatmeal_intake.sv,intake_proof,Assert.failed open_rule INTAKE.PROOF.FAIL)

# the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# the whole sign-off from a clean checkout: both grades on the one layout, one run after the other, then the
# project's own checks of what sign-off does not measure, once; each step runs even when another fails
SIGNOFF_OUT = build/signoff/$(DESIGN)
SIGNOFF_OUT_1600 = build/signoff/$(DESIGN)_1600
FINAL_DB = $(BUILD)/6_final.odb
SIGNOFF_STEPS = signoff-base signoff-1600 project-checks

.PHONY: signoff signoff-base signoff-1600 project-checks cell-origin final-clock-tree final-stage-slack final-path-classes final-clone-record final-clocks final-design-check final-slvt sram-power final-scan-shift power-groups
signoff: $(STAMPS)/final.done
	$(MAKE) -k -j1 $(SIGNOFF_STEPS)

# no sub-make on these lines, so that make -n only prints them
signoff-base: $(STAMPS)/final.done
	signoff run signoff/$(DESIGN).toml -j 6 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
signoff-1600: $(STAMPS)/final.done
	signoff run signoff/$(DESIGN)_1600.toml -j 6 --out $(SIGNOFF_OUT_1600) $(SIGNOFF_FLAGS)

# each check runs even when another fails; checks whose figures depend on the period read the 1.6 GHz run
project-checks: spare-check final-stage-slack final-path-classes final-clone-record final-clocks final-design-check final-slvt sram-power final-scan-shift reset-x formal-counter formal-intake inside-check decide-check sdc-grades equiv cell-origin final-clock-tree power-groups

# spare cells: every planned spare in place and connected as its kind requires, with the reach, pool and unit records
.PHONY: spare-check spare-faults
SPARE_PLAN = $(BUILD)/reports/3_2_spares.csv

spare-check: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) NETLIST=$(BUILD)/6_final.v PLAN=$(SPARE_PLAN) $(PNR) scripts/spare_check.tcl

# the spare check seen failing on a spare moved three sites, a spare gate whose output has a load, a spare removed
# and a control cluster's flip-flop under a clock gate
SPARE_FAULT = OUTPUT_CELLS=$(FAULT_BUILD)/spare_cells.csv OUTPUT_REACH=$(FAULT_BUILD)/spare_reach.csv PLAN=$(SPARE_PLAN)
spare-faults: $(STAMPS)/final.done
	@mkdir -p $(FAULT_BUILD)
	$(call fault_database,$(FINAL_DB),spare_edits)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/spare_edits_moved.odb NETLIST=$(FAULT_BUILD)/spare_edits_moved.v $(SPARE_FAULT) $(PNR) scripts/spare_check.tcl,spare_moved,spare1_nand2_0:.placed.at spare.check:.FAIL)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/spare_edits_loaded.odb NETLIST=$(FAULT_BUILD)/spare_edits_loaded.v $(SPARE_FAULT) $(PNR) scripts/spare_check.tcl,spare_loaded,spare2_and2_0:.output.Y.is.not.open spare2_and2_0:.output.Y.reaches.other.pins spare.check:.FAIL)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/spare_edits_removed.odb NETLIST=$(FAULT_BUILD)/spare_edits_removed.v $(SPARE_FAULT) $(PNR) scripts/spare_check.tcl,spare_removed,spare3_xnor2_0:.not.in.the.database spare3_xnor2_0:.not.in.the.netlist spare.check:.FAIL)
	$(call expect_failure,DATABASE=$(FAULT_BUILD)/spare_edits_gated.odb NETLIST=$(FAULT_BUILD)/spare_edits_gated.v $(SPARE_FAULT) $(PNR) scripts/spare_check.tcl,spare_gated,cluster..but.clocked.through spare.check:.FAIL)

final-stage-slack: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(SIGNOFF_OUT_1600)/parasitics/SS.spef $(PNR) scripts/stage_slack.tcl
# the worst setup path of each class at 1.6 GHz, on the 1.6 GHz run's parasitics
final-path-classes: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(SIGNOFF_OUT_1600)/parasitics/SS.spef $(PNR) scripts/path_classes.tcl
final-clone-record: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) $(PNR) scripts/clone_record.tcl
final-clocks: $(STAMPS)/final.done
	for mode_sdc in $(MODE_SDCS); do for corner in slow fast; do \
	  DATABASE=$(FINAL_DB) SDC=$${mode_sdc#*:} CORNER=$$corner OUTPUT=runs/clock.$${mode_sdc%%:*}.$$corner.csv \
	  $(PNR) scripts/clock_report.tcl || exit 1; done; done
final-design-check: $(STAMPS)/final.done
	DATABASE=$(BUILD)/2_1_floorplan.odb $(PNR) scripts/design_check.tcl
	DATABASE=$(FINAL_DB) $(PNR) scripts/design_check.tcl
# records for integration: cells added after synthesis by stage and kind, and the clock tree with sign-off's parasitics
cell-origin: $(STAMPS)/final.done
	$(PNR) scripts/cell_origin.tcl
final-clock-tree: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF_DIR=$(SIGNOFF_OUT_1600)/parasitics $(PNR) scripts/clock_tree.tcl
final-slvt: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) $(PNR) scripts/slvt_share.tcl
# each SRAM and the drop of each rail, from each grade's run
sram-power:
	python3 scripts/sram_power.py $(SIGNOFF_OUT) signoff/$(DESIGN).toml runs/sram_power.csv
	python3 scripts/sram_power.py $(SIGNOFF_OUT_1600) signoff/$(DESIGN)_1600.toml runs/sram_power_1600.csv
# sign-off's power of each cell on the workload of each grade, summed by unit, hold buffers, delay cells and the clock network
power-groups: $(STAMPS)/final.done
	DATABASE=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) $(PNR) scripts/power_groups.tcl
	DATABASE=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT_1600) OUTPUT=runs/power_groups_1600.csv $(PNR) scripts/power_groups.tcl
final-scan-shift: $(STAMPS)/final.done
	sim/scan_shift.sh $(BUILD)/6_final.v

# the views check seen failing on a port delay moved by 0.5 ps, a grade's file swapped for the other's and a missing file
.PHONY: views-faults
views-faults:
	@mkdir -p $(FAULT_BUILD)
	VIEWS=$(BUILD)/views FAULT_VIEWS=$(FAULT_BUILD)/views tclsh $(FAULTS)/views_port_delay.tcl
	$(call expect_failure,VIEWS=$(FAULT_BUILD)/views sta -no_init -no_splash -exit flow/views_check.tcl,views_port_delay,ports-func-SS:.FAIL.*patch_tready sdc-func_1600-TT:.FAIL.*oatmeal_vqa.func.sdc ports-func_1600-TT:.FAIL sdc-shift-FF:.FAIL.*no.file ports-shift-FF:.FAIL.*no.file)

# the committed pictures in doc/, drawn from the final layout with the spare cells apart
.PHONY: pictures
pictures: $(STAMPS)/final.done
	HIGHLIGHT='spare cells=spare' $(PYTHON_EXE) flow/picture.py $(BUILD)/6_final.def doc/layout.png doc/layout_clock.png

.PHONY: views
views: $(STAMPS)/final.done
	rm -rf $(BUILD)/views
	@mkdir -p $(BUILD)/logs
	$(PNR) flow/views.tcl > $(BUILD)/logs/views.log 2>&1 || { tail -20 $(BUILD)/logs/views.log; exit 1; }
	CORNER=SS $(PNR) flow/views_timing.tcl > $(BUILD)/logs/views_SS.log 2>&1 || { tail -20 $(BUILD)/logs/views_SS.log; exit 1; }
	CORNER=TT $(PNR) flow/views_timing.tcl > $(BUILD)/logs/views_TT.log 2>&1 || { tail -20 $(BUILD)/logs/views_TT.log; exit 1; }
	CORNER=FF $(PNR) flow/views_timing.tcl > $(BUILD)/logs/views_FF.log 2>&1 || { tail -20 $(BUILD)/logs/views_FF.log; exit 1; }
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds
	$(PYTHON_EXE) flow/views_gds.py $(BUILD)/views/$(DESIGN).gds $(BUILD)/views_reference.txt
	sta -no_init -no_splash -exit flow/views_check.tcl > $(BUILD)/logs/views_check.log 2>&1; status=$$?; \
	grep -E '^(views check|Error)' $(BUILD)/logs/views_check.log; \
	[ $$status -eq 0 ] && grep -q '^views check: every view passed' $(BUILD)/logs/views_check.log
