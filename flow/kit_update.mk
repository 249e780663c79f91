# Late kit update and ECO checks

KIT_UPDATE := build/kit_update
KIT_UPDATE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_UPDATE_VIEWS := $(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE)/sky130_fd_sc_hd__$(corner).lib) \
    $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/sky130_fd_sc_hd.tlef \
    $(KIT_UPDATE)/rcx_patterns.rules $(foreach rc,max nom min,$(KIT_UPDATE)/rules.openrcx.sky130A.$(rc).calibre)
KIT_UPDATE_SOURCES := $(foreach corner,$(KIT_UPDATE_CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
    $(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
    $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)

# The flow reads the updated views when these settings are put ahead of its command.
KIT_UPDATE_ENV := CELL_LIB_DIR=$(KIT_UPDATE) TECH_LEF=$(KIT_UPDATE)/sky130_fd_sc_hd.tlef \
    LAYER_RC=$(KIT_UPDATE)/setRC.tcl RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules

ECO_BUILD := build/bassoon_nvt_eco
ECO_NETLIST ?= $(ECO_BUILD)/6_final.v
ECO_ODB ?= $(ECO_BUILD)/6_final.odb
FROZEN_ODB ?= $(BUILD)/6_final.odb

.PHONY: kit-update check-banned check-moved kit-update-cases eco-rtl eco-synth eco-rtl-cases ci-early-eco

kit-update: $(KIT_UPDATE_VIEWS)

# updated views
# The stamp sits beside the views and sums the installed kit files too, so that a new kit
# release also writes the views again.
$(KIT_UPDATE)/stamps/kit_update.sha: FORCE
	$(call stamp,flow/kit_update.py $(KIT_UPDATE_SOURCES),)

$(KIT_UPDATE_VIEWS) &: $(KIT_UPDATE)/stamps/kit_update.sha
	python3 flow/kit_update.py $(KIT_UPDATE)

# ECO checks
# Neither check builds what it reads. A missing file fails the check.
check-banned: $(KIT_UPDATE)/banned_cells.txt
	python3 scripts/check_banned.py $(ECO_NETLIST) $(KIT_UPDATE)/banned_cells.txt

check-moved:
	THREADS=$(CHECK_THREADS) ODB_FROZEN=$(FROZEN_ODB) ODB=$(ECO_ODB) $(OPENROAD) scripts/check_moved.tcl

kit-update-cases:
	tests/kit_update_fail.sh

# ECO sources
# The frozen RTL and bench stay as committed. Every file that design.json names for them is copied
# under the ECO build, eco/*.patch is applied to the copy in name order, and the copy gets a
# design.json of its own. Flow scripts, constraints and the specification are read in place.
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell python3 -c 'import json; design = json.load(open("design.json")); bench = design.get("bench", {}); \
    print(" ".join(dict.fromkeys(design.get("files", []) + design.get("inc", []) + [design["model"]] * ("model" in design) \
    + bench.get("files", []) + bench.get("inc", []) + bench.get("data", []))))')
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# point the copy's design.json at the copied files
# JSON holds no comment, so the note that the file is generated is a key of its own. Sign-off
# passes over keys of design.json that it does not know.
define ECO_DESIGN_SCRIPT
import json, sys
copies = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]

def moved(paths):
    return [f"{copies}/{path}" for path in paths]

for table, keys in ((design, ("files", "inc")), (bench, ("files", "inc", "data"))):
    for key in keys:
        if key in table:
            table[key] = moved(table[key])
if "model" in design:
    design["model"] = moved([design["model"]])[0]
design = {"generated_by": "flow/kit_update.mk (make eco-rtl) from design.json, with eco/*.patch applied to the copied sources", **design}
print(json.dumps(design, indent=2))
endef
export ECO_DESIGN_SCRIPT

# The stamp sums this file too, since it holds the script above.
$(ECO_BUILD)/stamps/eco_rtl.sha: FORCE
	$(call stamp,design.json $(ECO_SOURCES) $(ECO_PATCHES) flow/kit_update.mk,ECO_PATCHES=$(ECO_PATCHES))

# copy and patch the sources
# A hunk that lands at an offset or needs fuzz fails as well, because either means that the
# patch was made against other sources than the ones copied.
$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(ECO_BUILD)/stamps/eco_rtl.sha
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-rtl: applying $$patch"; \
	    output=$$(patch -p1 -d $(ECO_SRC).new --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch 2>&1); \
	    status=$$?; \
	    echo "$$output" | sed 's/^/eco-rtl:   /'; \
	    if [[ $$status -ne 0 ]] || grep -qE '^Hunk #[0-9]+ (succeeded at .*(offset|fuzz)|FAILED|ignored)|Skipping patch|Reversed|can.t find file' <<< "$$output"; then \
	        echo "eco-rtl: FAIL $$patch does not apply cleanly"; exit 1; \
	    fi; \
	done
	python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC) > $(ECO_DESIGN).new
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@mv $(ECO_DESIGN).new $(ECO_DESIGN)
	@echo "eco-rtl: $(words $(ECO_SOURCES)) sources copied, $(words $(ECO_PATCHES)) patches applied, $(ECO_DESIGN) written"

eco-rtl: $(ECO_DESIGN)

# synthesize the patched copy
# The patched copy is synthesized as the frozen RTL was, but against the updated Liberty.
$(ECO_BUILD)/stamps/synth.sha: $(ECO_DESIGN) $(ECO_RTL_FILES) $(KIT_VIEWS) $(KIT_UPDATE_VIEWS) FORCE
	$(call stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) flow/synth.tcl flow/config.tcl $(KIT_VIEWS) $(KIT_UPDATE_VIEWS),TAPS=$(TAPS))

$(ECO_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.sync $(ECO_BUILD)/synth_stat.txt &: $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_BUILD)/logs
	RTL_FILES="$(ECO_RTL_FILES)" BUILD_DIR=$(ECO_BUILD) $(KIT_UPDATE_ENV) yosys -c flow/synth.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/1_synth.log | { grep --line-buffered -E '^(synth:|ERROR|Warning)' || true; }

eco-synth: $(ECO_BUILD)/1_synth.v

# run the patch failure cases
# Each case patch must stop eco-rtl. It is applied alone to a copy in a scratch ECO build.
ECO_RTL_CASES := $(sort $(wildcard tests/cases/kit_update/eco_*.patch))
eco-rtl-cases:
	@[[ -n "$(ECO_RTL_CASES)" ]] || { echo "eco-rtl-cases: no case under tests/cases/kit_update"; exit 1; }; \
	mkdir -p $(ECO_BUILD)/cases; wrong=""; \
	for case in $(ECO_RTL_CASES); do \
	    name=$$(basename $$case .patch); log=$(ECO_BUILD)/cases/$$name.log; \
	    if $(MAKE) --no-print-directory eco-rtl ECO_BUILD=$(ECO_BUILD)/cases/$$name ECO_PATCHES=$$case > $$log 2>&1; then \
	        echo "eco-rtl-cases: $$name was applied: FAIL"; wrong="$$wrong $$name"; \
	    elif grep -qF "eco-rtl: FAIL $$case does not apply cleanly" $$log; then \
	        echo "eco-rtl-cases: $$name stopped eco-rtl: PASS"; \
	    else \
	        echo "eco-rtl-cases: $$name failed without the patch message, see $$log: FAIL"; wrong="$$wrong $$name"; \
	    fi; \
	done; \
	if [[ -n $$wrong ]]; then echo "eco-rtl-cases: FAIL$$wrong"; exit 1; fi; \
	echo "eco-rtl-cases: PASS"

# ECO level before layout
# CI builds the updated views and the patched netlist from committed files, holds the netlist to the
# ban and runs the early sign-off on it, since this level has no placed database of its own yet.
ci-early-eco: $(ECO_BUILD)/1_synth.v $(KIT_UPDATE_VIEWS) $(KIT_VIEWS)
	python3 scripts/check_banned.py $(ECO_BUILD)/1_synth.v $(KIT_UPDATE)/banned_cells.txt
	signoff run signoff/bassoon_nvt_eco.toml --early $(ECO_BUILD)/1_synth.v --out build/signoff/ci-early-eco -j 4

# ECO level layout
# The kit update's ECO starts from the frozen level's final database under the updated views and
# writes to the ECO build, whose final stage streams it as the frozen level's does. The frozen
# level keeps the installed kit, so its database is rebuilt unchanged.
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FILTER := grep --line-buffered -E '^([a-z_]+: |\[ERROR|Error)' || true

# The round also rebuilds the nets over the slew and capacitance limits, as the frozen level's
# electrical rounds do (runs/14_electrical_rounds.rst).
ECO_LEVEL_SETTINGS := ECO_KIT_UPDATE=$(KIT_UPDATE) ECO_SKEW=1 ECO_CORNER_RC=1 ECO_ELECTRICAL=1 ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0 \
    ECO_SLEW_REACH=250

$(ECO_STAMPS)/9_eco.sha: $(BUILD)/6_final.odb $(KIT_UPDATE_VIEWS) FORCE
	$(call stamp,$(BUILD)/6_final.odb flow/eco.tcl flow/eco_swap.tcl flow/eco_skew.tcl flow/eco_electrical.tcl flow/spef_drop.py \
	    flow/clock_drivers.tcl flow/clock_chains.tcl flow/stage_timing.tcl $(SESSION) $(CONSTRAINTS) $(KIT_VIEWS) $(KIT_UPDATE_VIEWS),\
	    THREADS=$(ROUND_THREADS) $(ECO_LEVEL_SETTINGS))

$(ECO_BUILD)/9_eco.odb: $(ECO_STAMPS)/9_eco.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $(ECO_BUILD)/reports/9_eco_no_access.txt
	THREADS=$(ROUND_THREADS) BUILD_DIR=$(ECO_BUILD) $(ECO_LEVEL_SETTINGS) $(KIT_UPDATE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/9_eco.log | { $(ECO_FILTER); }

# Later rounds of the ECO level read its own databases and share one rule:
# eco_level_round(NAME, SOURCE, SETTINGS, THREADS[, INPUTS]) writes $(ECO_BUILD)/NAME.odb from
# $(ECO_BUILD)/SOURCE.odb with flow/eco.tcl under the updated views and SETTINGS; INPUTS are
# scripts that only this round reads.
ECO_LEVEL_INPUTS := flow/eco.tcl flow/eco_swap.tcl flow/eco_skew.tcl flow/eco_electrical.tcl flow/eco_sizing.tcl flow/spef_drop.py \
    flow/clock_drivers.tcl flow/clock_chains.tcl flow/stage_timing.tcl $(SESSION) $(CONSTRAINTS) $(KIT_VIEWS) $(KIT_UPDATE_VIEWS)
define eco_level_round
$(ECO_STAMPS)/$(1).sha: $(ECO_BUILD)/$(2).odb $(KIT_UPDATE_VIEWS) FORCE
	$$(call stamp,$(ECO_BUILD)/$(2).odb $(ECO_LEVEL_INPUTS) $(5) $(BUILD)/1_synth.sync,THREADS=$(4) $(3))

$(ECO_BUILD)/$(1).odb: $(ECO_STAMPS)/$(1).sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $(ECO_BUILD)/reports/$(1)_no_access.txt
	THREADS=$(4) BUILD_DIR=$(ECO_BUILD) $(3) ECO_SOURCE=$(2) ECO_NAME=$(1) $(KIT_UPDATE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/$(1).log | { $(ECO_FILTER); }
endef

# Two timing rounds follow the kit round, each with the kit round's useful skew and repair at each
# corner's RC extraction under the updated views, without the electrical steps
# (runs/15_eco_timing_rounds.rst): the routed kit round missed setup by 0.285 ns on an input path
# through its own repeaters. Every round runs with the frozen level's ROUND_THREADS.
ECO_ROUND_THREADS := $(ROUND_THREADS)
ECO_TIMING_SETTINGS := ECO_KIT_UPDATE=$(KIT_UPDATE) ECO_SKEW=1 ECO_CORNER_RC=1
$(eval $(call eco_level_round,9_eco_timing,9_eco,$(ECO_TIMING_SETTINGS),$(ECO_ROUND_THREADS)))
$(eval $(call eco_level_round,9_eco_setup,9_eco_timing,$(ECO_TIMING_SETTINGS),$(ECO_ROUND_THREADS)))

# A sizing round follows (flow/eco_sizing.tcl, runs/16_eco_sizing_round.rst): the second timing
# round's repair read +0.002 ns on estimated wires and sign-off -0.012 ns on six registers behind
# llr_out_ready, so this round swaps gate sizes on the worst paths with every net kept on its
# extracted wires at each corner's RC.
ECO_SIZING_SETTINGS := ECO_KIT_UPDATE=$(KIT_UPDATE) ECO_CORNER_RC=1 ECO_PATH_SIZING=1
$(eval $(call eco_level_round,9_eco_sizing,9_eco_setup,$(ECO_SIZING_SETTINGS),$(ECO_ROUND_THREADS)))

# Five repeater rounds follow (flow/eco_repeat.tcl, runs/17_eco_repeat_rounds.rst): the sizing
# round left 171 pins over the slew limit at ss_100C_1v60 at sign-off, most on nets that the router
# took round an SRAM on met1 and met2, so these rounds put repeaters at equal shares of each such
# net's routed resistance, clock nets included. The first used buf_8 and clkbuf_8 repeaters; the
# second takes the nets that its repeaters still left over the limit, with the largest buffers and
# slow drivers at their largest size; the third sizes slow drivers to fit and gives logic gates with
# no larger size a small buffer beside them; the fourth and fifth do the same at 0.499 ns, since
# sign-off read 0.501 ns on a net that the third round's own extraction held at the limit.
ECO_REPEAT_SETTINGS := ECO_KIT_UPDATE=$(KIT_UPDATE) ECO_CORNER_RC=1 ECO_ROUTE_REPEAT=1 ECO_REPEAT_LIMIT=0.5 ECO_REPEAT_CLOCKS=1
$(eval $(call eco_level_round,9_eco_repeat,9_eco_sizing,$(ECO_REPEAT_SETTINGS),$(ECO_ROUND_THREADS),flow/eco_repeat.tcl))
ECO_REPEAT_STRONG := ECO_REPEAT_CELL=sky130_fd_sc_hd__buf_16 ECO_REPEAT_CLOCK_CELL=sky130_fd_sc_hd__clkbuf_16 ECO_REPEAT_UPSIZE=1
$(eval $(call eco_level_round,9_eco_repeat2,9_eco_repeat,$(ECO_REPEAT_SETTINGS) $(ECO_REPEAT_STRONG),$(ECO_ROUND_THREADS),flow/eco_repeat.tcl))
ECO_REPEAT_FIT := ECO_REPEAT_CELL=sky130_fd_sc_hd__buf_16 ECO_REPEAT_CLOCK_CELL=sky130_fd_sc_hd__clkbuf_16 ECO_REPEAT_FIT=1
$(eval $(call eco_level_round,9_eco_repeat3,9_eco_repeat2,$(ECO_REPEAT_SETTINGS) $(ECO_REPEAT_FIT),$(ECO_ROUND_THREADS),flow/eco_repeat.tcl))
$(eval $(call eco_level_round,9_eco_repeat4,9_eco_repeat3,$(subst ECO_REPEAT_LIMIT=0.5,ECO_REPEAT_LIMIT=0.499,$(ECO_REPEAT_SETTINGS)) $(ECO_REPEAT_FIT),$(ECO_ROUND_THREADS),flow/eco_repeat.tcl))
$(eval $(call eco_level_round,9_eco_repeat5,9_eco_repeat4,$(subst ECO_REPEAT_LIMIT=0.5,ECO_REPEAT_LIMIT=0.499,$(ECO_REPEAT_SETTINGS)) $(ECO_REPEAT_FIT),$(ECO_ROUND_THREADS),flow/eco_repeat.tcl))
# A hoist round (flow/eco_hoist.tcl) hangs each clock repeater that stands behind a split of
# register-tree leaf buffers beside that split, on the split's input net, so that the leaves behind
# it have their siblings' depth again: the first repeater round's clkbuf_8 on clock_split_22_out
# took the rpt_data port registers 0.43 ns past the mean clk arrival at ss_100C_1v60 (review case
# R7, 0.3 ns). The final stage streams it.
ECO_HOIST_SETTINGS := ECO_KIT_UPDATE=$(KIT_UPDATE) ECO_CORNER_RC=1 ECO_CLOCK_HOIST=clkbuf_leaf_*_clk_regs
$(eval $(call eco_level_round,9_eco_hoist,9_eco_repeat5,$(ECO_HOIST_SETTINGS),$(ECO_ROUND_THREADS),flow/eco_repeat.tcl flow/eco_hoist.tcl))
ECO_LEVEL_FINAL := 9_eco_hoist

$(ECO_STAMPS)/6_final.sha: $(ECO_BUILD)/$(ECO_LEVEL_FINAL).odb FORCE
	$(call stamp,$(ECO_BUILD)/$(ECO_LEVEL_FINAL).odb flow/finish.tcl flow/stage_timing.tcl flow/stream_gds.py \
	    $(SESSION) $(CONSTRAINTS) $(KIT_VIEWS) $(KIT_UPDATE_VIEWS),THREADS=$(THREADS))

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/6_final.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) FINISH_SOURCE=$(ECO_LEVEL_FINAL) $(KIT_UPDATE_ENV) $(OPENROAD) flow/finish.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/6_final.log | { $(ECO_FILTER); }

$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb
	@test -f $@ || { echo "$@ missing after the ECO level's final stage"; exit 1; }

.PHONY: eco-level
eco-level: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v
