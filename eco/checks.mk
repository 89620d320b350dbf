# the project's own checks on the ECO 1 layout, with their tables in runs/eco1/ beside the base's
ECO_FINAL = $(ECO_BUILD)/6_final
ECO_FINAL_DB = $(ECO_FINAL).odb
ECO_ROUTED = $(ECO_BUILD)/7_2_eco_repair.odb
ECO_ROUTED_DRC = $(ECO_BUILD)/reports/7_2_eco_repair_drc.rpt
ECO_CONFIG = signoff/$(DESIGN)_$(ECO).toml
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_$(ECO)
ECO_RUNS = runs/$(ECO)
ECO_SCAN_RECORD = $(ECO_BUILD)/reports/scan_chains.txt
ECO_FAULT_BUILD = $(ECO_BUILD)/faults

# the scripts read and write under RESULTS_DIR, which is set to the ECO's folder on each command so that
# nothing lands in the base build
ECO_PNR = RESULTS_DIR=$(ECO_BUILD) $(PNR)
ECO_EQUIV = EQUIV_FILES=$(ECO_SRC)/rtl/files.f EQUIV_WORK=$(ECO_BUILD)/equiv tools/equiv.sh

.PHONY: eco-project-checks eco-stage-slack eco-clone-record eco-clocks eco-design-check eco-slvt eco-scan-record \
  eco-scan-shift eco-reset-x eco-equiv eco-equiv-routed eco-equiv-broken eco-power-groups eco-sram-power \
  eco-clock-tree eco-route-gate eco-check-faults

ECO_PROJECT_CHECKS = eco-stage-slack eco-clone-record eco-clocks eco-design-check eco-slvt eco-scan-shift eco-reset-x \
  eco-equiv eco-equiv-broken eco-power-groups eco-sram-power eco-clock-tree eco-check-faults eco-cell-record

# each check runs even when another fails
eco-project-checks:
	$(MAKE) -k $(ECO_PROJECT_CHECKS)

# drain stage balance on sign-off's parasitics of the ECO layout
eco-stage-slack: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef OUTPUT=$(ECO_RUNS)/stage_slack.csv \
	  $(ECO_PNR) scripts/stage_slack.tcl

eco-clone-record: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) OUTPUT=$(ECO_RUNS)/clones.csv $(ECO_PNR) scripts/clone_record.tcl

eco-clocks: $(ECO_STAMPS)/eco.done
	for mode in func shift; do for corner in slow fast; do \
	  DATABASE=$(ECO_FINAL_DB) SDC=constraints/$(DESIGN).$$mode.sdc CORNER=$$corner OUTPUT=$(ECO_RUNS)/clock.$$mode.$$corner.csv \
	  $(ECO_PNR) scripts/clock_report.tcl || exit 1; done; done

# floorplan and scan targets, chain balance among them
eco-design-check: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) $(ECO_PNR) scripts/design_check.tcl

eco-slvt: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) $(ECO_PNR) scripts/slvt_share.tcl

# the ECO lengthens one chain, so the shift simulation takes a record traced from the ECO's own database; its bad
# copy cuts the scan input of the new flip-flop
ECO_NEW_FLOP = u_pool.unit_walk$$_SDFFE_PP0P_

eco-scan-record: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) OUTPUT=$(ECO_SCAN_RECORD) MEMBERS=$(ECO_BUILD)/reports/scan_chain_members.txt \
	  $(ECO_PNR) scripts/scan_record.tcl

eco-scan-shift: eco-scan-record
	chain=$$(awk '$$3 == "$(ECO_NEW_FLOP)" { print $$1 }' $(ECO_BUILD)/reports/scan_chain_members.txt); \
	[ -n "$$chain" ] || { echo '$(ECO_NEW_FLOP) is on no chain'; exit 1; }; \
	SCAN_RECORD=$(ECO_SCAN_RECORD) SCAN_WORK=$(ECO_BUILD)/scan SCAN_FAULT_CHAIN=$$chain SCAN_FAULT_FLOP='$(ECO_NEW_FLOP)' \
	  sim/scan_shift.sh $(ECO_FINAL).v

# four-state reset of the patched RTL and the routed netlist. The ECO's gates were added by hand and exist only in
# the routed netlist, while the synthesized netlist of the patched copy is a reference from which no layout is made
eco-reset-x: $(ECO_STAMPS)/eco.done $(ECO_STAMPS)/source.done
	RESET_SOURCES=$(ECO_SRC) RESET_WORK=$(ECO_BUILD)/reset sim/reset_x.sh $(ECO_FINAL).v

# both netlists against the patched RTL, the routed one with its clones
eco-equiv: $(ECO_STAMPS)/eco.done $(ECO_STAMPS)/synth.done
	$(ECO_EQUIV) $(ECO_NETLIST) $(ECO_FINAL).v
eco-equiv-routed: $(ECO_STAMPS)/eco.done $(ECO_STAMPS)/source.done
	$(ECO_EQUIV) $(ECO_FINAL).v

# bad input: the new AND gate on phase bit 1 becomes an OR in the routed netlist, which must end not equivalent.
# This gate reaches the score port within a few cycles. The first new AND gate, on the newest-entry address, shows
# only after a zero-weight window, and its proof ended inconclusive after 985 s
eco-equiv-broken: $(ECO_STAMPS)/eco.done $(ECO_STAMPS)/source.done
	EQUIV_BROKEN_NETLIST=$(ECO_FINAL).v EQUIV_BROKEN_CELLS=u_pool.eco1_phase_ $(ECO_EQUIV) --broken

# records from the ECO's sign-off run: power by group, each SRAM and the drop, and the clock tree
eco-power-groups: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OUTPUT=$(ECO_RUNS)/power_groups.csv $(ECO_PNR) scripts/power_groups.tcl
eco-sram-power:
	@mkdir -p $(ECO_RUNS)
	python3 scripts/sram_power.py $(ECO_SIGNOFF_OUT) $(ECO_CONFIG) $(ECO_RUNS)/sram_power.csv
eco-clock-tree: $(ECO_STAMPS)/eco.done
	DATABASE=$(ECO_FINAL_DB) SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics OUTPUT=$(ECO_RUNS)/clock_tree.csv \
	  $(ECO_PNR) scripts/clock_tree.tcl

# the last routed database of the ECO: router violations of its last routing step, unrouted nets, macros, supply
# pins and the slack of each mode
eco-route-gate: $(ECO_STAMPS)/eco.done
	status=0; for mode in func shift; do \
	  DATABASE=$(ECO_ROUTED) DRC_REPORT=$(ECO_ROUTED_DRC) SDC=constraints/$(DESIGN).$$mode.sdc $(ECO_PNR) scripts/route_gate.tcl || status=1; \
	done; exit $$status

# the chain tracer on cut and crossed hops, and the shift simulation of the ECO netlist on the base's record
eco-check-faults: FAULT_BUILD = $(ECO_FAULT_BUILD)
eco-check-faults: $(ECO_STAMPS)/eco.done
	@mkdir -p $(ECO_FAULT_BUILD)
	rm -f $(ECO_FAULT_BUILD)/scan_chains.txt
	DATABASE=$(ECO_FINAL_DB) FAULT_DATABASE=$(ECO_FAULT_BUILD)/scan_hop_edits.odb $(ECO_PNR) $(FAULTS)/scan_hop_edits.tcl \
	  > $(ECO_FAULT_BUILD)/scan_hop_edits.log 2>&1
	$(call expect_failure,DATABASE=$(ECO_FAULT_BUILD)/scan_hop_edits.odb OUTPUT=$(ECO_FAULT_BUILD)/scan_chains.txt $(ECO_PNR) scripts/scan_record.tcl,scan_record,starts.at.port.scan_in.1 undriven.hop.into.u_pool.zero on.no.chain scan.record:.FAIL)
	@! test -e $(ECO_FAULT_BUILD)/scan_chains.txt || { echo "scan_record: a record was written for a broken database"; exit 1; }
	$(call expect_failure,SCAN_RECORD=$(BUILD)/reports/scan_chains.txt SCAN_WORK=$(ECO_FAULT_BUILD)/scan sim/scan_shift.sh $(ECO_FINAL).v,scan_base_record,record.chains.*the.netlist.has SCAN.SHIFT.FAIL)

# the ECO's added cells by kind, place and stage, as the ECO stage lists them
.PHONY: eco-cell-record
eco-cell-record: $(ECO_STAMPS)/eco.done
	@mkdir -p $(ECO_RUNS)
	{ echo '# generated by flow/eco1_final.tcl in make eco, copied by make eco-cell-record'; \
	  cat $(ECO_BUILD)/reports/eco1_added.csv; } > $(ECO_RUNS)/cells_added.csv
	awk -F, 'NR > 2 { sub(/_ASAP7_75t_.*/, "", $$2); count[$$2]++; total++ } END { for (kind in count) print kind, count[kind]; print "total", total }' \
	  $(ECO_RUNS)/cells_added.csv | sort
