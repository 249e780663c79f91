# Bassoon-NVT build

DESIGN := bassoon_nvt
BUILD := build/$(DESIGN)
KIT := build/kit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

TAPS ?= 1
THREADS ?= 8
export TAPS THREADS
# The ECO rounds of both levels run with one thread count, pinned so that a round repeats exactly.
ROUND_THREADS := 10
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export QT_QPA_PLATFORM := offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_VIEWS := $(foreach sram,$(SRAMS),$(KIT)/$(sram).lib $(KIT)/$(sram).lef)
SESSION := flow/session.tcl flow/config.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
MODES := func shift
STAGES := 2_floorplan 3_pdn 4_gpl 5_dpl

.PHONY: all synth floorplan pdn place cts route eco final ci ci-function ci-early ci-place check-floorplan scan-shift reset-xcheck \
    check-clocks check-utilization kit-cost own-checks signoff kit eco-chains eco-checks bench-jitter \
    bench-jitter-cases FORCE
all: final

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(foreach mode,$(MODES),$(REPORTS)/2_floorplan_$(mode).txt)
pdn: $(BUILD)/3_pdn.odb $(foreach mode,$(MODES),$(REPORTS)/3_pdn_$(mode).txt)
place: $(BUILD)/5_dpl.odb $(foreach mode,$(MODES),$(REPORTS)/5_dpl_$(mode).txt)
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/8_drt.odb
eco: $(BUILD)/9_eco_slew.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v
kit: $(KIT_VIEWS)

# kit update, ECO level and hand-off views
-include flow/kit_update.mk flow/handoff.mk

# content stamps
# A stamp holds the sha256 of a step's inputs and settings and is rewritten only when that sum
# changes, so a step reruns when the content of an input changes and never because of a date.
# The new sum goes to a file named by the shell's process number, since two make runs that share a
# build folder (own checks and hand-off views) met on one temporary name.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@ && echo "stamp: $(@F) changed"; fi
endef

# kit views
$(STAMPS)/kit.sha: FORCE
	$(call stamp,flow/kit_views.py,PDK_ROOT=$(PDK_ROOT))

$(KIT_VIEWS) &: $(STAMPS)/kit.sha
	python3 flow/kit_views.py $(KIT)

# synthesis
$(STAMPS)/synth.sha: $(KIT_VIEWS) FORCE
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl flow/config.tcl $(KIT_VIEWS),TAPS=$(TAPS))

$(BUILD)/1_synth.v $(BUILD)/1_synth.sync $(BUILD)/synth_stat.txt &: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | { grep --line-buffered -E '^(synth:|ERROR|Warning)' || true; }

# floorplan
$(STAMPS)/2_floorplan.sha: $(BUILD)/1_synth.v $(BUILD)/1_synth.sync $(KIT_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl $(SESSION),THREADS=$(THREADS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | { grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true; }

# Later stages share one rule: stage(NAME, SCRIPT, INPUT, EXTRA_INPUTS)
define stage
$(STAMPS)/$(1).sha: $(BUILD)/$(3).odb FORCE
	$$(call stamp,$(BUILD)/$(3).odb flow/$(2).tcl $(SESSION) $(4),THREADS=$(THREADS))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log | { grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true; }
endef

$(eval $(call stage,3_pdn,pdn,2_floorplan,))
$(eval $(call stage,4_gpl,place_global,3_pdn,flow/sync_pairs.tcl flow/capture_cells.tcl flow/fanout_trees.tcl \
    flow/scan_stitch.tcl $(BUILD)/1_synth.sync $(CONSTRAINTS)))
$(eval $(call stage,5_dpl,place_detail,4_gpl,$(CONSTRAINTS)))
$(eval $(call stage,6_cts,cts,5_dpl,$(CONSTRAINTS) flow/stage_timing.tcl flow/clock_drivers.tcl flow/clock_chains.tcl))
$(eval $(call stage,7_grt,route_global,6_cts,$(CONSTRAINTS) flow/stage_timing.tcl flow/clock_chains.tcl))
$(eval $(call stage,8_drt,route_detail,7_grt,$(CONSTRAINTS) flow/stage_timing.tcl))

# The final stage streams the last ECO round, the clock-tree round below, under the names that
# sign-off reads.
FROZEN_FINAL := 9_eco_clock_tree
$(STAMPS)/6_final.sha: $(BUILD)/$(FROZEN_FINAL).odb FORCE
	$(call stamp,$(BUILD)/$(FROZEN_FINAL).odb flow/finish.tcl $(SESSION) $(CONSTRAINTS) flow/stage_timing.tcl flow/stream_gds.py \
	    $(KIT_VIEWS),THREADS=$(THREADS) FINISH_SOURCE=$(FROZEN_FINAL))

$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha
	@mkdir -p $(LOGS) $(REPORTS)
	FINISH_SOURCE=$(FROZEN_FINAL) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log \
	    | { grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true; }

# ECO rounds on the routed database share one rule: eco_round(NAME, SOURCE, SETTINGS, INPUTS,
# THREADS) writes $(BUILD)/NAME.odb from $(BUILD)/SOURCE.odb with flow/eco.tcl under SETTINGS,
# which the stamp holds with the thread count.
define eco_round
$(STAMPS)/$(1).sha: $(BUILD)/$(2).odb FORCE
	$$(call stamp,$(BUILD)/$(2).odb $(4),THREADS=$(5) $(3))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/$(1)_no_access.txt
	THREADS=$(5) $(3) ECO_SOURCE=$(2) ECO_NAME=$(1) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/$(1).log \
	    | { grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true; }
endef

ECO_ROUND_INPUTS := flow/eco.tcl $(SESSION) $(CONSTRAINTS) flow/clock_drivers.tcl flow/clock_chains.tcl \
    flow/eco_swap.tcl flow/eco_skew.tcl flow/stage_timing.tcl $(BUILD)/1_synth.sync
ELECTRICAL_INPUTS := flow/eco.tcl flow/eco_electrical.tcl flow/spef_drop.py $(SESSION) $(CONSTRAINTS) flow/clock_drivers.tcl \
    flow/eco_swap.tcl flow/stage_timing.tcl

# The first round repairs what routing left, with useful skew, and repairs each corner on its own
# RC corner's extraction.
$(eval $(call eco_round,9_eco,8_drt,ECO_SKEW=1 ECO_CORNER_RC=1,$(ECO_ROUND_INPUTS),$(ROUND_THREADS)))

# A second round on the first round's database hangs the pclk splits that sit far from their
# drivers on nearer drivers of the same tree level (review case R7).
$(eval $(call eco_round,9_eco_clock,9_eco,ECO_CLOCK_MOVES=1 ECO_CORNER_RC=1,$(ELECTRICAL_INPUTS),$(ROUND_THREADS)))

# A third round repeats the first round's steps on the pclk round's database, for the setup that
# the moves took (runs/12_electrical_round.rst).
$(eval $(call eco_round,9_eco_timing,9_eco_clock,ECO_SKEW=1 ECO_CORNER_RC=1,$(ECO_ROUND_INPUTS),$(ROUND_THREADS)))

# Two electrical rounds on the timing round's database rebuild the nets that the antenna rounds and
# detours left over the slew and capacitance limits, with repair_design at the limits themselves
# (runs/14_electrical_rounds.rst). The second feeds the group buffers of nets that still missed
# by a chain of repeaters from their driver.
ELECTRICAL_SETTINGS := ECO_ELECTRICAL=1 ECO_CORNER_RC=1 ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0
$(eval $(call eco_round,9_eco_electrical,9_eco_timing,$(ELECTRICAL_SETTINGS),$(ELECTRICAL_INPUTS),$(ROUND_THREADS)))
$(eval $(call eco_round,9_eco_slew,9_eco_electrical,$(ELECTRICAL_SETTINGS) ECO_SLEW_REACH=250,$(ELECTRICAL_INPUTS),$(ROUND_THREADS)))

# Repeater rounds on the second electrical round's database put repeaters at equal shares of the
# routed resistance of the nets still over the slew limit (flow/eco_repeat.tcl,
# runs/17_eco_repeat_rounds.rst and runs/18_frozen_closure.rst), the first with the settings of
# the ECO level's second repeater round.
REPEAT_SETTINGS := ECO_ROUTE_REPEAT=1 ECO_CORNER_RC=1 ECO_REPEAT_LIMIT=0.5 ECO_REPEAT_CLOCKS=1 \
    ECO_REPEAT_CELL=sky130_fd_sc_hd__buf_16 ECO_REPEAT_CLOCK_CELL=sky130_fd_sc_hd__clkbuf_16 ECO_REPEAT_UPSIZE=1
$(eval $(call eco_round,9_eco_repeat,9_eco_slew,$(REPEAT_SETTINGS),$(ELECTRICAL_INPUTS) flow/eco_sizing.tcl flow/eco_repeat.tcl,$(ROUND_THREADS)))
# A second repeater round takes what the first left, with the settings of the ECO level's fourth.
REPEAT_FIT_SETTINGS := ECO_ROUTE_REPEAT=1 ECO_CORNER_RC=1 ECO_REPEAT_LIMIT=0.499 ECO_REPEAT_CLOCKS=1 \
    ECO_REPEAT_CELL=sky130_fd_sc_hd__buf_16 ECO_REPEAT_CLOCK_CELL=sky130_fd_sc_hd__clkbuf_16 ECO_REPEAT_FIT=1
$(eval $(call eco_round,9_eco_repeat2,9_eco_repeat,$(REPEAT_FIT_SETTINGS),$(ELECTRICAL_INPUTS) flow/eco_sizing.tcl flow/eco_repeat.tcl,$(ROUND_THREADS)))
# A third repeater round, with the second's settings, takes the pin that the second left.
$(eval $(call eco_round,9_eco_repeat3,9_eco_repeat2,$(REPEAT_FIT_SETTINGS),$(ELECTRICAL_INPUTS) flow/eco_sizing.tcl flow/eco_repeat.tcl,$(ROUND_THREADS)))

# The edge-margin round keeps the setup margin that doc/plan.rst ("Margin for the update") sets on
# the paths from the decoder inputs for the kit update's cost: it rebuilds the fanout trees of the
# select nets under llr_out_ready (flow/eco_fanout.tcl) and repairs against the decoder inputs' input
# delay raised by 0.35 ns (runs/19_edge_margin.rst).
MARGIN_SETTINGS := ECO_CORNER_RC=1 ECO_EDGE_MARGIN=0.35 ECO_FANOUT_TREES=1
$(eval $(call eco_round,9_eco_margin,9_eco_repeat3,$(MARGIN_SETTINGS),$(ECO_ROUND_INPUTS) flow/eco_electrical.tcl flow/spef_drop.py flow/eco_fanout.tcl,$(ROUND_THREADS)))

# The clock-tree round mends what the clock and repeater rounds left in the clock trees
# (flow/eco_clock_tree.tcl, runs/21_reset_mends.rst): pclk splits taken off a leaf net whose
# registers miss the clock slew limit, pclk splits behind repeaters hung on the nearest driver of
# their level, a repeater behind a third-level clk buffer hung beside it, and clock buffers left
# without loads taken out; it then repairs as the first round does, without useful skew. make final
# streams it (FROZEN_FINAL).
CLOCK_TREE_SETTINGS := ECO_CORNER_RC=1 ECO_STEP=eco_clock_tree.tcl
$(eval $(call eco_round,9_eco_clock_tree,9_eco_margin,$(CLOCK_TREE_SETTINGS),$(ECO_ROUND_INPUTS) flow/eco_electrical.tcl flow/spef_drop.py flow/eco_sizing.tcl flow/eco_repeat.tcl flow/eco_clock_tree.tcl,$(ROUND_THREADS)))

# The repeater-chain round, a trial that make final does not stream: it rebuilds the buffer chains
# on the worst decoder-input paths with the repeater count and size that give the best setup on
# wires estimated from placement (flow/eco_chains.tcl) and repairs against the decoder inputs'
# input delay raised by 0.45 ns. Its routed database kept +0.215 ns on those paths (make kit-cost)
# but left 15 pins over the slew limit at sign-off (runs/20_chain_round.rst). make eco-chains.
CHAIN_SETTINGS := ECO_CORNER_RC=1 ECO_EDGE_MARGIN=0.45 ECO_STEP=eco_chains.tcl
$(eval $(call eco_round,9_eco_chains,9_eco_margin,$(CHAIN_SETTINGS),$(ECO_ROUND_INPUTS) flow/eco_electrical.tcl flow/spef_drop.py flow/eco_fanout.tcl flow/eco_chains.tcl,$(ROUND_THREADS)))
eco-chains: $(BUILD)/9_eco_chains.odb

# the final stage writes these beside its database
$(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@ || { echo "$@ missing after the final stage"; exit 1; }

# Each stage is reported in both modes, one session a mode: report(STAGE, MODE)
define report
$(STAMPS)/$(1)_$(2).sha: $(BUILD)/$(1).odb FORCE
	$$(call stamp,$(BUILD)/$(1).odb flow/report.tcl $(SESSION) $(CONSTRAINTS),MODE=$(2))

$(REPORTS)/$(1)_$(2).txt: $(STAMPS)/$(1)_$(2).sha
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=$(1) MODE=$(2) THREADS=4 $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/$(1)_$(2).log | { grep --line-buffered -E '^report: |\[ERROR|Error' || true; }
endef

$(foreach stage,$(STAGES),$(foreach mode,$(MODES),$(eval $(call report,$(stage),$(mode)))))

# placement legality and congestion after global placement
$(STAMPS)/4_gpl_congestion.sha: $(BUILD)/4_gpl.odb FORCE
	$(call stamp,$(BUILD)/4_gpl.odb flow/congestion.tcl $(SESSION),THREADS=$(THREADS))

$(REPORTS)/4_gpl_congestion.txt: $(STAMPS)/4_gpl_congestion.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/4_gpl_congestion.log | { grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true; }

# checks
check-floorplan: $(BUILD)/5_dpl.odb
	ODB=$(BUILD)/5_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-place: $(BUILD)/4_gpl.odb $(REPORTS)/4_gpl_congestion.txt $(foreach mode,$(MODES),$(REPORTS)/4_gpl_$(mode).txt)
	ODB=$(BUILD)/4_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

# final layout
# The checks below read ODB and SPEF, which can be set on the command line to check another
# database (make scan-shift ODB=$(BUILD)/5_dpl.odb). An empty SPEF takes placement parasitics.
ODB := $(BUILD)/6_final.odb
SPEF := $(BUILD)/6_final.spef
OWN_CHECKS := scan-shift reset-xcheck check-clocks check-utilization

# The checks take their own thread count, since THREADS is part of every stage's stamp.
CHECK_THREADS ?= 4

scan-shift: $(ODB)
	python3 scripts/scan_shift.py --odb $(ODB) --chains $(REPORTS)/scan_chains.txt

# The ECO level checks its patched copy of the RTL (RESET_DESIGN=$(ECO_DESIGN)) in a work folder
# of its own.
RESET_DESIGN ?= design.json
RESET_WORK ?= build/checks/reset_xcheck
reset-xcheck: $(RESET_DESIGN)
	TAPS=$(TAPS) DESIGN_JSON=$(RESET_DESIGN) WORK=$(RESET_WORK) scripts/reset_xcheck.sh

# The bench again with tb/nvt_sync_model.sv in place of the synchronizer, which takes one clk edge
# more at random on each change, so that the two levels of a handshake can cross one edge apart.
# Sign-off's bench loads no model for a module that the RTL defines (signoff/pending).
bench-jitter:
	DESIGN_JSON=$(RESET_DESIGN) scripts/bench_jitter.sh

# Each case patch, applied alone to a copy of the RTL, must fail the jitter bench.
BENCH_JITTER_CASES := $(sort $(wildcard tests/cases/bench_jitter/*.patch))
bench-jitter-cases:
	@[[ -n "$(BENCH_JITTER_CASES)" ]] || { echo "bench-jitter-cases: no case under tests/cases/bench_jitter"; exit 1; }; \
	wrong=""; \
	for case in $(BENCH_JITTER_CASES); do \
	    name=$$(basename $$case .patch); copy=build/checks/bench_jitter_cases/$$name; log=$$copy.log; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	    if ! patch -s -p1 -d $$copy < $$case; then echo "bench-jitter-cases: $$name does not apply: FAIL"; wrong="$$wrong $$name"; continue; fi; \
	    python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; json.dump(d, sys.stdout)' \
	        $$copy > $$copy/design.json; \
	    if DESIGN_JSON=$$copy/design.json WORK=$$copy/run scripts/bench_jitter.sh > $$log 2>&1; then \
	        echo "bench-jitter-cases: $$name passed the bench: FAIL"; wrong="$$wrong $$name"; \
	    elif grep -qE '^bench_jitter: FAIL [0-9]+ of [0-9]+ runs failed' $$log; then \
	        echo "bench-jitter-cases: $$name failed $$(grep -c ' FAIL' $$copy/run/results.txt) runs: PASS"; \
	    else \
	        echo "bench-jitter-cases: $$name stopped before its runs, see $$log: FAIL"; wrong="$$wrong $$name"; \
	    fi; \
	done; \
	if [[ -n $$wrong ]]; then echo "bench-jitter-cases: FAIL$$wrong"; exit 1; fi; \
	echo "bench-jitter-cases: PASS"

check-clocks: $(ODB) $(SPEF)
	THREADS=$(CHECK_THREADS) ODB=$(ODB) SPEF=$(SPEF) $(OPENROAD) scripts/check_clocks.tcl

check-utilization: $(ODB)
	THREADS=$(CHECK_THREADS) ODB=$(ODB) $(OPENROAD) scripts/check_utilization.tcl

# setup slack of the edge paths with the installed and the raised extraction rules
kit-cost: $(ODB) $(KIT_UPDATE_VIEWS)
	THREADS=$(CHECK_THREADS) ODB=$(ODB) $(OPENROAD) scripts/kit_cost.tcl 2>&1 | { grep -E '^kit_cost: |ERROR|Error' || true; }

# Every own check runs even after one has failed, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# sign-off
# Both levels are built to their GDS and signed off, each under its own kit, and the own checks run on
# each level's final database: the frozen level's with the installed kit, the ECO level's with the
# updated views and the two ECO checks. SIGNOFF OPEN exits 0 and SIGNOFF FAIL exits 1. Every step runs
# even after one has failed, and the target fails when any did.
ECO_LEVEL_ENV = CELL_LIB_DIR=$(KIT_UPDATE) TECH_LEF=$(KIT_UPDATE)/sky130_fd_sc_hd.tlef LAYER_RC=$(KIT_UPDATE)/setRC.tcl \
    RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/1_synth.v eco-level $(KIT_UPDATE_VIEWS)
	@failed=""; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/full -j 8 $(SIGNOFF_ARGS) || failed="$$failed $(DESIGN)"; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/full_eco -j 8 $(SIGNOFF_ARGS) || failed="$$failed $(DESIGN)_eco"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(ECO_LEVEL_ENV) $(MAKE) --no-print-directory own-checks ODB=$(ECO_BUILD)/6_final.odb SPEF=$(ECO_BUILD)/6_final.spef \
	    RESET_DESIGN=$(ECO_DESIGN) RESET_WORK=build/checks/reset_xcheck_eco \
	    || failed="$$failed own-checks(eco)"; \
	$(MAKE) --no-print-directory check-banned || failed="$$failed check-banned"; \
	$(MAKE) --no-print-directory check-moved || failed="$$failed check-moved"; \
	if [[ -n $$failed ]]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed"

# continuous integration
# The function checks and the flow through global placement share no files, so they run side by side.
ci: ci-function ci-early ci-early-eco eco-checks bench-jitter bench-jitter-cases

# the ECO flow's own checks on their cases (tests/cases/eco_checks.tcl): the banned-cell swap
# groups, the router messages that flow/eco.tcl reads and the placement check's padding report
eco-checks: $(KIT_VIEWS)
	@mkdir -p build
	$(OPENROAD) tests/cases/eco_checks.tcl 2>&1 | { grep -E '^eco_checks: |ERROR|Error' || true; }; \
	    test "$${PIPESTATUS[0]}" = 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 6

ci-early: ci-place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_gpl.odb --out build/signoff/ci-early -j 6

FORCE:
