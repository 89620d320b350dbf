# ECO 2 on release 1.3's final layout: synthesis of the patched copy, the metal-only stage, views and picture
ECO_NETLIST = $(ECO_BUILD)/synth/$(DESIGN).v

# a stage at a time in the ECO's build folder, as in the base's
define eco_locked
	flock -n -E 75 $(ECO_STAMPS)/flow.lock bash -o pipefail -c '$(1) > $(2) 2>&1'; status=$$?; \
	if [ $$status -eq 75 ]; then echo "$(3): another make call is running a stage in $(ECO_BUILD), so this call stops"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -30 $(2); exit 1; fi
endef

.PHONY: eco-synth

eco-synth: $(ECO_STAMPS)/synth.done

$(ECO_STAMPS)/synth.sum: FORCE $(ECO_STAMPS)/source.done
	$(call content_sum,$(ECO_STAMPS)/source.sum tools/synth.tcl $(SYNTH_SDC) tools/tools.mk)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	mkdir -p $(ECO_BUILD)/synth
	@$(call eco_locked,$(SYNTH) $(ECO_BUILD)/synth $(ECO_SRC)/rtl/files.f $(THREADS) $(PARAMETERS),$(ECO_BUILD)/synth/log.txt,synthesis)
	cat $(ECO_BUILD)/synth/cells_by_unit.txt
	touch $@

# the stage starts from the base's final database and writes its own into $(ECO_BUILD); it connects spare cells
# and routes the nets it changed, so the layout keeps every cell of release 1.3 where it is
ECO_START = $(BUILD)/6_final.odb
ECO_EDIT = flow/eco2_edit.tcl
ECO_ROUTE = flow/eco2_route.tcl
ECO_SPLICE = flow/eco2_splice.py
ECO_FINISH = flow/eco2_final.tcl
ECO_SCRIPTS = $(ECO_EDIT) $(ECO_ROUTE) $(ECO_SPLICE) $(ECO_FINISH) flow/spare_rules.tcl flow/merge_gds.py
ECO_USED = $(ECO_BUILD)/reports/eco2_spares_used.csv
ECO_DONE = $(ECO_STAMPS)/eco.done

.PHONY: eco

eco: $(ECO_STAMPS)/eco.done

$(ECO_STAMPS)/eco.sum: FORCE $(STAMPS)/final.sum
	@mkdir -p $(ECO_STAMPS)
	$(call content_sum,$(ECO_SCRIPTS) $(COMMON) $(SDC_FILES) $(STAMPS)/final.sum)

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "stage $(1)"
	@$(call eco_locked,RESULTS_DIR=$(ECO_BUILD) START_DATABASE=$(ECO_START) $(PNR) $(2),$(ECO_BUILD)/logs/$(1).log,stage $(1))
endef

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.sum $(STAMPS)/final.done
	$(call eco_stage,7_1_eco_edit,$(ECO_EDIT))
	$(call eco_stage,7_2_eco_route,$(ECO_ROUTE))
	@echo "stage 7_3_eco_splice"
	@$(call eco_locked,$(PYTHON_EXE) $(ECO_SPLICE) $(ECO_BUILD)/7_1_eco_edit.def $(ECO_BUILD)/7_2_eco_route.def \
	  $(ECO_BUILD)/reports/eco2_nets.txt $(ECO_BUILD)/7_3_eco_splice.def,$(ECO_BUILD)/logs/7_3_eco_splice.log,splice)
	$(call eco_stage,7_3_eco_final,$(ECO_FINISH))
	@$(call eco_locked,$(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds,$(ECO_BUILD)/logs/7_4_gds.log,GDS merge)
	touch $@

# hand-off views of the ECO layout, written and checked as the base's are
.PHONY: eco-views

eco-views: $(ECO_DONE)
	rm -rf $(ECO_BUILD)/views
	@mkdir -p $(ECO_BUILD)/logs
	RESULTS_DIR=$(ECO_BUILD) $(PNR) flow/views.tcl > $(ECO_BUILD)/logs/views.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views.log; exit 1; }
	for corner in SS TT FF; do \
	  RESULTS_DIR=$(ECO_BUILD) CORNER=$$corner $(PNR) flow/views_timing.tcl > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/views/$(DESIGN).gds
	$(PYTHON_EXE) flow/views_gds.py $(ECO_BUILD)/views/$(DESIGN).gds $(ECO_BUILD)/views_reference.txt
	RESULTS_DIR=$(ECO_BUILD) sta -no_init -no_splash -exit flow/views_check.tcl > $(ECO_BUILD)/logs/views_check.log 2>&1; status=$$?; \
	grep -E '^(views check|Error)' $(ECO_BUILD)/logs/views_check.log; \
	[ $$status -eq 0 ] && grep -q '^views check: every view passed' $(ECO_BUILD)/logs/views_check.log

# the ECO layout's picture, with the spares that the change used drawn apart
ECO_PICTURE = doc/layout_$(ECO).png

.PHONY: eco-pictures

eco-pictures: $(ECO_DONE)
	used=$$(awk -F, '!/^[ \t]*(#|$$)/ && ++rows > 1 { print $$1 }' $(ECO_USED) | paste -sd, -); \
	[ -n "$$used" ] || { echo "$(ECO_USED) lists no spare"; exit 1; }; \
	HIGHLIGHT="ECO 2 spares=$$used" $(PYTHON_EXE) flow/picture.py $(ECO_BUILD)/6_final.def \
	  $(ECO_PICTURE) $(ECO_BUILD)/layout_$(ECO)_clock.png
