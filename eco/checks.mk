# the project's own checks on the ECO 2 layout, with their tables in runs/eco2/ beside the base's
ECO_FINAL = $(ECO_BUILD)/6_final
ECO_FINAL_DB = $(ECO_FINAL).odb
ECO_ROUTED = $(ECO_BUILD)/6_final.odb
ECO_ROUTED_DRC = $(ECO_BUILD)/reports/7_2_eco_route_drc.rpt
ECO_CONFIG = signoff/$(DESIGN)_$(ECO).toml
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_$(ECO)
ECO_RUNS = runs/$(ECO)
ECO_SCAN_RECORD = $(ECO_BUILD)/reports/scan_chains.txt
ECO_SCAN_MEMBERS = $(ECO_BUILD)/reports/scan_chain_members.txt
ECO_FAULT_BUILD = $(ECO_BUILD)/faults

# the spare flip-flop that holds WEIGHTED_ONLY (the used list's flip-flop unless named) and its register in the
# patched RTL, and the used spare gate that the equivalence fault breaks (the list's first AND2 unless named)
ECO_FLOP ?= $(shell awk -F, '$$2 == "flop" { print $$1; exit }' $(ECO_USED) 2>/dev/null)
ECO_FLOP_REGISTER = u_regs.weighted_only
ECO_BROKEN_GATE ?=

# the scripts read and write under RESULTS_DIR, which is set to the ECO's folder on each command so that
# nothing lands in the base build
ECO_PNR = RESULTS_DIR=$(ECO_BUILD) $(PNR)
ECO_EQUIV = EQUIV_FILES=$(ECO_SRC)/rtl/files.f EQUIV_WORK=$(ECO_BUILD)/equiv EQUIV_RENAME=$(ECO_FLOP)=$(ECO_FLOP_REGISTER) tools/equiv.sh

.PHONY: eco-project-checks eco-stage-slack eco-clone-record eco-clocks eco-design-check eco-slvt eco-scan-record \
  eco-scan-shift eco-reset-x eco-equiv eco-equiv-broken eco-power-groups eco-sram-power eco-clock-tree eco-route-gate \
  eco-check-faults eco-spare-check eco-spare-faults eco-decide-check

ECO_PROJECT_CHECKS = eco-spare-check eco-spare-faults eco-stage-slack eco-clone-record eco-clocks eco-design-check \
  eco-slvt eco-scan-shift eco-reset-x eco-equiv eco-equiv-broken eco-power-groups eco-sram-power eco-clock-tree \
  eco-route-gate eco-check-faults eco-decide-check

# each check runs even when another fails
eco-project-checks:
	$(MAKE) -k $(ECO_PROJECT_CHECKS)

# drain stage balance on sign-off's parasitics of the ECO layout
eco-stage-slack: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef OUTPUT=$(ECO_RUNS)/stage_slack.csv \
	  $(ECO_PNR) scripts/stage_slack.tcl

eco-clone-record: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) OUTPUT=$(ECO_RUNS)/clones.csv $(ECO_PNR) scripts/clone_record.tcl

# insertion delay, skew and clock slew of each clock, mode and corner
eco-clocks: $(ECO_DONE)
	for mode in func shift; do for corner in slow fast; do \
	  DATABASE=$(ECO_FINAL_DB) SDC=constraints/$(DESIGN).$$mode.sdc CORNER=$$corner OUTPUT=$(ECO_RUNS)/clock.$$mode.$$corner.csv \
	  $(ECO_PNR) scripts/clock_report.tcl || exit 1; done; done

# floorplan and scan targets, chain balance among them
eco-design-check: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) $(ECO_PNR) scripts/design_check.tcl

eco-slvt: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) $(ECO_PNR) scripts/slvt_share.tcl

# chains traced from the ECO's database must run exactly as release 1.3's do, the used spare flip-flop in its
# place; the shift simulation's bad copy cuts that flip-flop's scan input
eco-scan-record: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) OUTPUT=$(ECO_SCAN_RECORD) MEMBERS=$(ECO_SCAN_MEMBERS) $(ECO_PNR) scripts/scan_record.tcl
	DATABASE=$(FINAL_DB) OUTPUT=$(ECO_BUILD)/reports/base_scan_chains.txt MEMBERS=$(ECO_BUILD)/reports/base_scan_chain_members.txt \
	  $(ECO_PNR) scripts/scan_record.tcl
	scripts/same_chains.sh $(ECO_BUILD)/reports/base_scan_chain_members.txt $(ECO_SCAN_MEMBERS) $(ECO_FLOP)

# the simulation finds the flip-flop to cut by its escaped name, so it runs on a copy of the netlist that spells the
# spare flip-flop's plain name escaped, which names the same instance
eco-scan-shift: eco-scan-record
	sed 's/^\([ \t]*SDF[A-Za-z0-9_]* \)$(ECO_FLOP) /\1\\$(ECO_FLOP) /' $(ECO_FINAL).v > $(ECO_BUILD)/scan_netlist.v
	[ "$$(grep -c '^[ \t]*SDF[A-Za-z0-9_]* \\$(ECO_FLOP) ' $(ECO_BUILD)/scan_netlist.v)" -eq 1 ] || \
	  { echo '$(ECO_FLOP) is not a scan flip-flop of $(ECO_FINAL).v'; exit 1; }
	chain=$$(awk '$$3 == "$(ECO_FLOP)" { print $$1 }' $(ECO_SCAN_MEMBERS)); \
	[ -n "$$chain" ] || { echo '$(ECO_FLOP) is on no chain'; exit 1; }; \
	SCAN_RECORD=$(ECO_SCAN_RECORD) SCAN_WORK=$(ECO_BUILD)/scan SCAN_FAULT_CHAIN=$$chain SCAN_FAULT_FLOP='$(ECO_FLOP)' \
	  sim/scan_shift.sh $(ECO_BUILD)/scan_netlist.v

# four-state reset of the patched RTL and the routed netlist
eco-reset-x: $(ECO_DONE) $(ECO_STAMPS)/source.done
	RESET_SOURCES=$(ECO_SRC) RESET_WORK=$(ECO_BUILD)/reset sim/reset_x.sh $(ECO_FINAL).v

# the routed netlist against the patched RTL, with its clones; the spare flip-flop is proved under its register's name
eco-equiv: $(ECO_DONE) $(ECO_STAMPS)/source.done
	$(ECO_EQUIV) $(ECO_FINAL).v

# bad input: a used spare AND2 becomes an OR2 in the routed netlist, which must not be proved. Its fault shows only
# after a CONTROL access crosses the bridge, deeper than the prover searches, so it ends INCONCLUSIVE rather than
# NOT-EQUIVALENT
eco-equiv-broken: $(ECO_DONE) $(ECO_STAMPS)/source.done
	gate='$(ECO_BROKEN_GATE)'; \
	if [ -z "$$gate" ]; then gate=$$(awk -F, '!/^[ \t]*(#|$$)/ && ++rows > 1 && $$2 == "and2" { print $$1; exit }' $(ECO_USED)); fi; \
	[ -n "$$gate" ] || { echo "no used spare AND2 in $(ECO_USED), and ECO_BROKEN_GATE is not set"; exit 1; }; \
	EQUIV_BROKEN_NETLIST=$(ECO_FINAL).v EQUIV_BROKEN_CELLS=$$gate EQUIV_BROKEN_UNPROVED=1 $(ECO_EQUIV) --broken

# records from the ECO's sign-off run: power by group, each SRAM and the drop, and the clock tree
eco-power-groups: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OUTPUT=$(ECO_RUNS)/power_groups.csv $(ECO_PNR) scripts/power_groups.tcl
eco-sram-power:
	@mkdir -p $(ECO_RUNS)
	python3 scripts/sram_power.py $(ECO_SIGNOFF_OUT) $(ECO_CONFIG) $(ECO_RUNS)/sram_power.csv
eco-clock-tree: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics OUTPUT=$(ECO_RUNS)/clock_tree.csv \
	  $(ECO_PNR) scripts/clock_tree.tcl

# the ECO's routed database: router violations of its routing step, unrouted nets, macros, supply pins and the
# slack of each mode
eco-route-gate: $(ECO_DONE)
	status=0; for mode in func shift; do \
	  DATABASE=$(ECO_ROUTED) DRC_REPORT=$(ECO_ROUTED_DRC) SDC=constraints/$(DESIGN).$$mode.sdc $(ECO_PNR) scripts/route_gate.tcl || status=1; \
	done; exit $$status

# the chain tracer on cut and crossed hops, and the chain comparison on a list without the used spare flip-flop
eco-check-faults: FAULT_BUILD = $(ECO_FAULT_BUILD)
eco-check-faults: $(ECO_DONE) eco-scan-record
	@mkdir -p $(ECO_FAULT_BUILD)
	rm -f $(ECO_FAULT_BUILD)/scan_chains.txt
	DATABASE=$(ECO_FINAL_DB) FAULT_DATABASE=$(ECO_FAULT_BUILD)/scan_hop_edits.odb $(ECO_PNR) $(FAULTS)/scan_hop_edits.tcl \
	  > $(ECO_FAULT_BUILD)/scan_hop_edits.log 2>&1
	$(call expect_failure,DATABASE=$(ECO_FAULT_BUILD)/scan_hop_edits.odb OUTPUT=$(ECO_FAULT_BUILD)/scan_chains.txt $(ECO_PNR) scripts/scan_record.tcl,scan_record,starts.at.port.scan_in.1 undriven.hop.into.u_pool.zero on.no.chain scan.record:.FAIL)
	@! test -e $(ECO_FAULT_BUILD)/scan_chains.txt || { echo "scan_record: a record was written for a broken database"; exit 1; }
	grep -v ' $(ECO_FLOP)$$' $(ECO_SCAN_MEMBERS) > $(ECO_FAULT_BUILD)/members_without_flop.txt
	$(call expect_failure,scripts/same_chains.sh $(ECO_SCAN_MEMBERS) $(ECO_FAULT_BUILD)/members_without_flop.txt $(ECO_FLOP),same_chains,chains.of.*differ SAME.CHAINS.FAIL)

# spare cells on the ECO layout: the used ones where the plan put them, every other one under all its rules, and
# the spares left by kind near each unit
ECO_SPARE = PLAN=$(SPARE_PLAN) USED=$(ECO_USED)

eco-spare-check: $(ECO_DONE)
	DATABASE=$(ECO_FINAL_DB) NETLIST=$(ECO_FINAL).v $(ECO_SPARE) OUTPUT_CELLS=$(ECO_RUNS)/spare_cells.csv \
	  OUTPUT_REACH=$(ECO_RUNS)/spare_reach.csv OUTPUT_LEFT=$(ECO_RUNS)/spares_left.csv $(PNR) scripts/spare_check.tcl

# the base's three planted faults on the ECO layout in ECO mode, and a used spare moved with another swapped
ECO_SPARE_FAULT = $(ECO_SPARE) OUTPUT_CELLS=$(ECO_FAULT_BUILD)/spare_cells.csv OUTPUT_REACH=$(ECO_FAULT_BUILD)/spare_reach.csv \
  OUTPUT_LEFT=$(ECO_FAULT_BUILD)/spares_left.csv
eco-spare-faults: FAULT_BUILD = $(ECO_FAULT_BUILD)
eco-spare-faults: $(ECO_DONE)
	@mkdir -p $(ECO_FAULT_BUILD)
	$(call fault_database,$(ECO_FINAL_DB),spare_edits)
	$(call expect_failure,DATABASE=$(ECO_FAULT_BUILD)/spare_edits_moved.odb NETLIST=$(ECO_FAULT_BUILD)/spare_edits_moved.v $(ECO_SPARE_FAULT) $(PNR) scripts/spare_check.tcl,eco_spare_moved,spare1_nand2_0:.placed.at spare.check:.FAIL)
	$(call expect_failure,DATABASE=$(ECO_FAULT_BUILD)/spare_edits_loaded.odb NETLIST=$(ECO_FAULT_BUILD)/spare_edits_loaded.v $(ECO_SPARE_FAULT) $(PNR) scripts/spare_check.tcl,eco_spare_loaded,spare2_and2_0:.output.Y.is.not.open spare2_and2_0:.output.Y.reaches.other.pins spare.check:.FAIL)
	$(call expect_failure,DATABASE=$(ECO_FAULT_BUILD)/spare_edits_removed.odb NETLIST=$(ECO_FAULT_BUILD)/spare_edits_removed.v $(ECO_SPARE_FAULT) $(PNR) scripts/spare_check.tcl,eco_spare_removed,spare3_xnor2_0:.not.in.the.database spare3_xnor2_0:.not.in.the.netlist spare.check:.FAIL)
	DATABASE=$(ECO_FINAL_DB) USED=$(ECO_USED) FAULT_DATABASE=$(ECO_FAULT_BUILD)/eco_spare_edits.odb $(PNR) eco/spare_edits.tcl \
	  > $(ECO_FAULT_BUILD)/eco_spare_edits.log 2>&1
	$(call expect_failure,DATABASE=$(ECO_FAULT_BUILD)/eco_spare_edits.odb NETLIST=$(ECO_FAULT_BUILD)/eco_spare_edits.v $(ECO_SPARE_FAULT) $(PNR) scripts/spare_check.tcl,eco_spare_used_moved,placed.at.*planned.at master.*planned spare.check:.FAIL)

# the deciding cycle of WEIGHTED_ONLY, checked inside the pool on the patched RTL, and seen failing on a pool that
# takes a CONTROL write in the cycle it is accepted
eco-decide-check: FAULT_BUILD = $(ECO_FAULT_BUILD)
eco-decide-check: $(ECO_STAMPS)/source.done
	@mkdir -p $(ECO_FAULT_BUILD)
	DECIDE_SOURCES=$(ECO_SRC) DECIDE_WORK=$(ECO_BUILD)/decide_check sim/decide_check.sh
	$(call expect_failure,DECIDE_SOURCES=$(ECO_SRC) DECIDE_WORK=$(ECO_BUILD)/decide_check sim/decide_check.sh --broken-bypass,decide_bypass,DECIDE.CHECK.FAIL.WEIGHTED_ONLY.is BENCH.PASS)
