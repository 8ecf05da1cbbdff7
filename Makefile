# Vantaa-ATTN build

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := signoff

export NUM_CORES ?= 4
export TMPDIR := /tmp

# Outline
# OUTLINE=abutted builds the floorplan whose tile rows abut the die's north and south edges, in a
# build folder of its own, so that the signed-off outline (strips) stays buildable beside it.
export OUTLINE ?= strips
ifeq ($(OUTLINE),strips)
export BUILD_DIR ?= build
else
export BUILD_DIR ?= build/$(OUTLINE)
endif
# OUTLINE=zoned differs from the abutted outline only in the top's placement, so it builds the
# abutted tile.
TILE_OUTLINE := $(if $(filter zoned,$(OUTLINE)),abutted,$(OUTLINE))

# Each stage runs through OpenROAD-flow-scripts on its own, so this make's job server and flags stay out.
ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL flow/common/orfs.sh
STAGE := scripts/run_stage.sh
LEVELS := attn_tile vantaa_attn

TILE_RESULTS := $(BUILD_DIR)/attn_tile/results/asap7/attn_tile/base
TILE_FINAL := $(BUILD_DIR)/attn_tile/results/asap7/attn_tile/eco2
TOP_RESULTS := $(BUILD_DIR)/vantaa_attn/results/asap7/vantaa_attn/base
# The top's final variant is the last ECO round's. A further round by hand on a finished build
# (ECO_FIRST_SOURCE in flow/vantaa_attn/eco_rounds.sh) is taken up with TOP_FINAL_VARIANT=VARIANT.
TOP_FINAL_VARIANT ?= eco4
export TOP_FINAL_VARIANT
TOP_FINAL := $(BUILD_DIR)/vantaa_attn/results/asap7/vantaa_attn/$(TOP_FINAL_VARIANT)
TILE_EARLY_VIEWS := $(BUILD_DIR)/attn_tile/early_views
TILE_ROUTED_VIEWS := $(BUILD_DIR)/attn_tile/routed_views

# Inputs
TILE_RTL := $(sort $(wildcard rtl/tile/*.sv)) rtl/common/clock_gate.sv rtl/common/exp2_table.sv rtl/common/sync_bit.sv
TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
COMMON_FLOW := $(sort $(wildcard flow/common/*))

# Tile inputs by stage
# Like the top's, each tile stage hashes the files that its own hooks read, so that a change to the
# ECO round redoes the ECO round alone.
TILE_BASE_FLOW := flow/attn_tile/config.mk constraints/attn_tile_flow.sdc constraints/attn_tile_func.sdc \
    flow/common/settings.mk flow/common/orfs.sh
TILE_SYNTH_FLOW := $(TILE_BASE_FLOW) flow/attn_tile/synthesized.tcl
TILE_FLOORPLAN_FLOW := $(TILE_BASE_FLOW) $(addprefix flow/attn_tile/,floorplan.tcl pins.tcl pdn.tcl) flow/common/scan_swap.tcl
TILE_PLACE_FLOW := $(TILE_BASE_FLOW) $(addprefix flow/attn_tile/,slices.tcl placement.tcl placed.tcl) \
    flow/common/scan_stitch.tcl flow/common/scan_trace.tcl
TILE_CTS_FLOW := $(TILE_BASE_FLOW) $(addprefix flow/attn_tile/,clock_tree.tcl clock_tree_repair.tcl)
TILE_ROUTE_FLOW := $(TILE_BASE_FLOW) $(addprefix flow/attn_tile/,global_route.tcl slice_report.tcl)
TILE_ECO_FLOW := $(TILE_ROUTE_FLOW) $(addprefix flow/attn_tile/,eco.tcl eco_rounds.sh) \
    constraints/attn_tile_func.sdc constraints/attn_tile_shift.sdc
TILE_VIEWS_FLOW := $(TILE_BASE_FLOW) flow/common/write_views.tcl

# Top level inputs by stage
# Each top stage hashes the files that its own hooks read, besides the stamp of the stage before
# it, so that a change to the ECO round redoes the ECO round alone.
TOP_BASE_FLOW := flow/vantaa_attn/config.mk flow/vantaa_attn/layer_rc.tcl constraints/vantaa_attn_flow.sdc \
    constraints/vantaa_attn_func.sdc constraints/vantaa_attn_crossings.sdc flow/common/settings.mk flow/common/orfs.sh
TOP_SYNTH_FLOW := $(TOP_BASE_FLOW)
TOP_FLOORPLAN_FLOW := $(TOP_BASE_FLOW) $(addprefix flow/vantaa_attn/,floorplan.tcl macro_place.tcl rows.tcl pdn.tcl pins.tcl) \
    flow/common/scan_swap.tcl
TOP_PLACE_FLOW := $(TOP_BASE_FLOW) flow/vantaa_attn/place.tcl flow/vantaa_attn/placed.tcl \
    flow/common/scan_stitch.tcl flow/common/scan_trace.tcl
TOP_CTS_FLOW := $(TOP_BASE_FLOW) $(addprefix flow/vantaa_attn/,clock_tree.tcl clock_trunk.tcl clock_tree_repair.tcl)
TOP_ROUTE_FLOW := $(TOP_BASE_FLOW) flow/vantaa_attn/global_route.tcl flow/vantaa_attn/pin_fix.tcl
TOP_ECO_FLOW := $(TOP_ROUTE_FLOW) $(addprefix flow/vantaa_attn/,eco.tcl eco_rounds.sh)
TOP_VIEWS_FLOW := $(TOP_BASE_FLOW) flow/common/write_views.tcl

# Tile views for the top
# A full build takes the views of the routed tile before its ECO rounds from synthesis to the top's
# own routing, so that the top runs beside the tile's ECO rounds. The top's ECO round, its views,
# sign-off and the own checks take the final tile's views (TILE_FINAL_VIEWS), so the top is repaired
# and judged against the tile as it is signed off. CI takes early views of the tile's floorplan,
# which have its outline, pins and ports, so that the top can be synthesized beside the tile. The
# top can be placed only on views of the placed tile or later: at the floorplan the tile's scan_en
# pin still carries every scan enable (4.8 pF), and repair stops at its port buffer (RSZ-2008).
TILE_PLACED_VIEWS := $(BUILD_DIR)/attn_tile/placed_views
TILE_FINAL_VIEWS := $(TILE_FINAL)
TILE_VIEWS_STAGE ?= routed-views
ifeq ($(TILE_VIEWS_STAGE),early-views)
TILE_VIEWS := $(TILE_EARLY_VIEWS)
else ifeq ($(TILE_VIEWS_STAGE),placed-views)
TILE_VIEWS := $(TILE_PLACED_VIEWS)
else ifeq ($(TILE_VIEWS_STAGE),routed-views)
TILE_VIEWS := $(TILE_ROUTED_VIEWS)
else
TILE_VIEWS := $(TILE_FINAL)
endif
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/attn_tile,.lef _slow.lib _fast.lib _typ.lib)
TOP_ORFS := $(ORFS) vantaa_attn TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)
TOP_FINAL_ORFS := $(ORFS) vantaa_attn TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS)

stamp = $(BUILD_DIR)/$(1)/stamps/$(2).sha256

# Threads
# Detailed routing follows its thread count, so every flow stage runs at the count set here,
# whatever NUM_CORES says. The tile's ECO rounds run beside the top's stages from synthesis to its
# final stage, and the two counts fill the machine's 15 cores.
TILE_THREADS := 14
TILE_ECO_THREADS := 6
TOP_THREADS := 8
TOP_ECO_THREADS := 14
$(addprefix attn_tile-,synth floorplan place cts route final): override NUM_CORES = $(TILE_THREADS)
attn_tile-eco: override NUM_CORES = $(TILE_ECO_THREADS)
$(addprefix vantaa_attn-,synth floorplan place cts route final): override NUM_CORES = $(TOP_THREADS)
vantaa_attn-eco: override NUM_CORES = $(TOP_ECO_THREADS)

# Sign-off configurations, pointed at this outline's build folder
TILE_SIGNOFF := signoff/attn_tile.toml -D tile_results=$(BUILD_DIR)/attn_tile/results/asap7/attn_tile
TOP_SIGNOFF := signoff/vantaa_attn.toml -D top_results=$(BUILD_DIR)/vantaa_attn/results/asap7/vantaa_attn

# Sign-off run folders, which the own checks and the hand-off read
TILE_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff_attn_tile
TOP_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff_vantaa_attn

.PHONY: synth floorplan place cts route final views signoff bench early check ci
synth floorplan place cts route final views early check: %: $(addsuffix -%,$(LEVELS))

# Sign-off
# Both levels go through the sign-off command, then through the project's own checks.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(addsuffix -signoff,$(LEVELS))
	$(MAKE) own-checks

# Tile stages
.PHONY: $(addprefix attn_tile-,synth floorplan place cts route final eco views early-views placed-views routed-views early check signoff)
$(addprefix attn_tile-,synth floorplan place cts route final eco views early-views placed-views routed-views): override OUTLINE = $(TILE_OUTLINE)
attn_tile-synth:
	$(STAGE) attn_tile synth $(TILE_RTL) $(TILE_SYNTH_FLOW) -- $(ORFS) attn_tile do-yosys-canonicalize do-yosys do-1_synth

attn_tile-floorplan: attn_tile-synth
	$(STAGE) attn_tile floorplan $(TILE_FLOORPLAN_FLOW) $(call stamp,attn_tile,synth) -- $(ORFS) attn_tile do-floorplan

attn_tile-place: attn_tile-floorplan
	$(STAGE) attn_tile place $(TILE_PLACE_FLOW) $(call stamp,attn_tile,floorplan) -- $(ORFS) attn_tile do-place

attn_tile-cts: attn_tile-place
	$(STAGE) attn_tile cts $(TILE_CTS_FLOW) $(call stamp,attn_tile,place) -- $(ORFS) attn_tile do-cts

attn_tile-route: attn_tile-cts
	$(STAGE) attn_tile route $(TILE_ROUTE_FLOW) $(call stamp,attn_tile,cts) -- $(ORFS) attn_tile do-route

attn_tile-final: attn_tile-route
	$(STAGE) attn_tile final $(TILE_BASE_FLOW) $(call stamp,attn_tile,route) -- $(ORFS) attn_tile do-finish do-gds

# The routed tile goes through two scripted ECO rounds into the variant eco2, which the views and
# sign-off take.
attn_tile-eco: attn_tile-final
	$(STAGE) attn_tile eco $(TILE_ECO_FLOW) signoff/attn_tile.toml $(call stamp,attn_tile,final) -- flow/attn_tile/eco_rounds.sh

# Views
# flow/common/write_views.tcl writes one corner a session, since with several corners loaded every
# view takes the slow corner's clock to output.
WRITE_VIEWS := run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl

# The typical view serves sign-off's typical corner, which the flow itself never loads.
TYPICAL_VIEW := CORNERS=typ "TYP_LIB_FILES=\$$(TC_NLDM_LIB_FILES)"

attn_tile-views: attn_tile-eco
	$(STAGE) attn_tile views $(TILE_VIEWS_FLOW) $(call stamp,attn_tile,eco) -- bash -c ' \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=slow FLOW_VARIANT=eco2 && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=fast FLOW_VARIANT=eco2 && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) $(TYPICAL_VIEW) FLOW_VARIANT=eco2'

attn_tile-early-views: attn_tile-floorplan
	$(STAGE) attn_tile early-views $(TILE_VIEWS_FLOW) $(call stamp,attn_tile,floorplan) -- bash -c ' \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=slow VIEW_STAGE=2_floorplan && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=fast VIEW_STAGE=2_floorplan && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) $(TYPICAL_VIEW) VIEW_STAGE=2_floorplan && \
	    mkdir -p $(TILE_EARLY_VIEWS) && \
	    mv $(addprefix $(TILE_RESULTS)/attn_tile,.lef _slow.lib _fast.lib _typ.lib) $(TILE_EARLY_VIEWS)/'

attn_tile-placed-views: attn_tile-place
	$(STAGE) attn_tile placed-views $(TILE_VIEWS_FLOW) $(call stamp,attn_tile,place) -- bash -c ' \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=slow VIEW_STAGE=3_place && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=fast VIEW_STAGE=3_place && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) $(TYPICAL_VIEW) VIEW_STAGE=3_place && \
	    mkdir -p $(TILE_PLACED_VIEWS) && \
	    mv $(addprefix $(TILE_RESULTS)/attn_tile,.lef _slow.lib _fast.lib _typ.lib) $(TILE_PLACED_VIEWS)/'

# The routed tile's views before its ECO rounds carry its GDS along, which the top's own GDS merges.
attn_tile-routed-views: attn_tile-final
	$(STAGE) attn_tile routed-views $(TILE_VIEWS_FLOW) $(call stamp,attn_tile,final) -- bash -c ' \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=slow && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) CORNERS=fast && \
	    $(ORFS) attn_tile $(WRITE_VIEWS) $(TYPICAL_VIEW) && \
	    mkdir -p $(TILE_ROUTED_VIEWS) && cp $(TILE_RESULTS)/6_final.gds $(TILE_ROUTED_VIEWS)/ && \
	    mv $(addprefix $(TILE_RESULTS)/attn_tile,.lef _slow.lib _fast.lib _typ.lib) $(TILE_ROUTED_VIEWS)/'

attn_tile-early: attn_tile-place
	signoff run $(TILE_SIGNOFF) --early $(TILE_RESULTS)/3_place.odb --out $(BUILD_DIR)/signoff_early_attn_tile

attn_tile-check: attn_tile-place
	$(ORFS) attn_tile run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl

attn_tile-signoff: attn_tile-views
	signoff run $(TILE_SIGNOFF) -j $(NUM_CORES) --out $(BUILD_DIR)/signoff_attn_tile $(SIGNOFF_ARGS)

# Top stages
.PHONY: $(addprefix vantaa_attn-,synth floorplan place cts route final eco views early check check-case signoff)
vantaa_attn-synth: attn_tile-$(TILE_VIEWS_STAGE)
	$(STAGE) vantaa_attn synth $(TOP_RTL) $(TOP_SYNTH_FLOW) $(TILE_VIEW_FILES) -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

vantaa_attn-floorplan: vantaa_attn-synth
	$(STAGE) vantaa_attn floorplan $(TOP_FLOORPLAN_FLOW) $(TILE_VIEW_FILES) $(call stamp,vantaa_attn,synth) -- $(TOP_ORFS) do-floorplan

vantaa_attn-place: vantaa_attn-floorplan
	$(STAGE) vantaa_attn place $(TOP_PLACE_FLOW) $(call stamp,vantaa_attn,floorplan) -- $(TOP_ORFS) do-place

vantaa_attn-cts: vantaa_attn-place
	$(STAGE) vantaa_attn cts $(TOP_CTS_FLOW) $(call stamp,vantaa_attn,place) -- $(TOP_ORFS) do-cts

vantaa_attn-route: vantaa_attn-cts
	$(STAGE) vantaa_attn route $(TOP_ROUTE_FLOW) $(call stamp,vantaa_attn,cts) -- $(TOP_ORFS) do-route

vantaa_attn-final: vantaa_attn-route
	$(STAGE) vantaa_attn final $(TOP_BASE_FLOW) $(TILE_VIEWS)/6_final.gds $(call stamp,vantaa_attn,route) -- $(TOP_ORFS) do-finish do-gds

# The routed top goes through four scripted ECO rounds into the variants eco to eco4, against the
# final tile. Each repairs what the round before cost once routed. The signed-off top of the
# outline with edge strips needed four (runs top-eco-3 to top-eco-6). A round whose source meets
# every target already passes it on unchanged.
TOP_ECO_ROUNDS := eco eco2 eco3 eco4
vantaa_attn-eco: vantaa_attn-final attn_tile-views
	$(STAGE) vantaa_attn eco $(TOP_ECO_FLOW) signoff/vantaa_attn.toml $(call stamp,vantaa_attn,final) $(call stamp,attn_tile,views) -- \
	    env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) flow/vantaa_attn/eco_rounds.sh $(patsubst %/base,%,$(TOP_RESULTS)) $(TOP_ECO_ROUNDS)

# Hand-off views
# The top's ECO rounds leave its GDS, netlist, SPEF and SDC in the variant eco4, which gets its
# LEF and a Liberty view at each corner here. The stage hashes the final database itself, so that
# another TOP_FINAL_VARIANT redoes the views.
vantaa_attn-views: vantaa_attn-eco
	$(STAGE) vantaa_attn views $(TOP_VIEWS_FLOW) $(call stamp,vantaa_attn,eco) $(TOP_FINAL)/6_final.odb -- bash -c ' \
	    $(TOP_FINAL_ORFS) $(WRITE_VIEWS) CORNERS=slow FLOW_VARIANT=$(TOP_FINAL_VARIANT) && \
	    $(TOP_FINAL_ORFS) $(WRITE_VIEWS) CORNERS=fast FLOW_VARIANT=$(TOP_FINAL_VARIANT) && \
	    $(TOP_FINAL_ORFS) $(WRITE_VIEWS) CORNERS=typ FLOW_VARIANT=$(TOP_FINAL_VARIANT) "TYP_LIB_FILES=\$$(TC_NLDM_LIB_FILES) \$$(SRAM_LIBS) $(CURDIR)/$(TILE_FINAL_VIEWS)/attn_tile_typ.lib"'

vantaa_attn-early: vantaa_attn-place
	signoff run $(TOP_SIGNOFF) -D tile_views=$(TILE_VIEWS) --early $(TOP_RESULTS)/3_place.odb --out $(BUILD_DIR)/signoff_early_vantaa_attn

vantaa_attn-check: vantaa_attn-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check_top.tcl RUN_LOG_NAME_STEM=floorplan_check

# The check must fail on a floorplan with a rotated SRAM and a misplaced pin. Its own lines go to a
# log, and only the items it caught are shown.
vantaa_attn-check-case: vantaa_attn-place
	@log=$(BUILD_DIR)/vantaa_attn/floorplan_check_case.log; \
	if $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check_top.tcl RUN_LOG_NAME_STEM=floorplan_check_case \
	        FLOORPLAN_CHECK_CASE=$(CURDIR)/tests/cases/floorplan_check/top_rotated_sram.tcl > $$log 2>&1; then \
	    echo "top floorplan check: FAIL  the deliberate fault in top_rotated_sram.tcl was not caught ($$log)"; exit 1; \
	fi; \
	grep "check: FAIL" $$log | sed 's/check: FAIL /check: caught/'; \
	echo "top floorplan check: pass  the deliberate fault in top_rotated_sram.tcl was caught"

vantaa_attn-signoff: vantaa_attn-views attn_tile-signoff
	signoff run $(TOP_SIGNOFF) -D tile_views=$(TILE_FINAL_VIEWS) -D top_variant=$(TOP_FINAL_VARIANT) -j $(NUM_CORES) --out $(BUILD_DIR)/signoff_vantaa_attn $(SIGNOFF_ARGS)

# Benches
bench:
	signoff run $(TILE_SIGNOFF) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench_attn_tile
	signoff run $(TOP_SIGNOFF) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench_vantaa_attn

# Coverage takes about a minute a level.
coverage:
	signoff run $(TILE_SIGNOFF) --only coverage --out $(BUILD_DIR)/signoff_coverage_attn_tile
	signoff run $(TOP_SIGNOFF) --only coverage --out $(BUILD_DIR)/signoff_coverage_vantaa_attn

# Continuous integration
# Four lines run side by side: the mutants and the coverage after the benches, the tile through
# placement with its constraints and floorplan check, and the top's synthesis on the tile's early
# views with its constraints. The top's own placement and floorplan check run in `make check`, outside CI.
.PHONY: ci ci-mutants ci-coverage ci-tile ci-top mutants coverage
ci:
	$(MAKE) -j4 TILE_VIEWS_STAGE=early-views ci-mutants ci-coverage ci-tile ci-top

# The benches run once, and then the mutants and coverage run beside each other.
ci-mutants: bench
	signoff run $(TOP_SIGNOFF) --only mutants --out $(BUILD_DIR)/signoff_mutants_vantaa_attn -j 5

ci-coverage: bench
	$(MAKE) coverage

ci-tile: attn_tile-early attn_tile-check

ci-top: vantaa_attn-synth
	signoff run $(TOP_SIGNOFF) -D tile_views=$(TILE_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD_DIR)/signoff_early_vantaa_attn
	$(MAKE) uncertainty-check uncertainty-check-case

# Clock uncertainty
# The sign-off command judges a pin's own uncertainty against the strictest clock of the design,
# so its uncertainty items are held open (signoff/pending) and this check judges what they hide,
# in both modes. CI runs it on the top's synthesized netlist with the early run's Liberty copies,
# and the own checks run it on the final top. Each case must fail.
UNCERTAINTY_MODES := func constraints/vantaa_attn_func.sdc shift constraints/vantaa_attn_shift.sdc
UNCERTAINTY_EARLY := TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) CHECK_SIGNOFF_RUN=$(CURDIR)/$(BUILD_DIR)/signoff_early_vantaa_attn
UNCERTAINTY_CASES := hold_alone:"FAIL core_clk setup uncertainty 0.000 ns" eased_clock:"FAIL clock core_clk setup uncertainty 0.010 ns"
.PHONY: uncertainty-check uncertainty-check-case
uncertainty-check:
	$(UNCERTAINTY_EARLY) scripts/uncertainty_check.sh $(UNCERTAINTY_MODES)

uncertainty-check-case:
	@missed=0; \
	for case in $(UNCERTAINTY_CASES); do \
	    name=$${case%%:*}; expected=$${case#*:}; status=0; \
	    output=$$($(UNCERTAINTY_EARLY) CHECK_WORK=$(BUILD_DIR)/uncertainty_check_case \
	        scripts/uncertainty_check.sh func tests/cases/uncertainty/$$name.sdc 2>&1) || status=$$?; \
	    echo "$$output"; \
	    if [ $$status -ne 0 ] && grep -q "$$expected" <<< "$$output"; then \
	        echo "uncertainty check case: pass, $$name failed with \"$$expected\""; \
	    else \
	        echo "uncertainty check case: FAIL $$name did not fail with \"$$expected\""; missed=$$((missed + 1)); \
	    fi; \
	done; \
	test $$missed -eq 0

mutants:
	signoff run $(TOP_SIGNOFF) --only mutants --out $(BUILD_DIR)/signoff_mutants_vantaa_attn -j 4

# Own checks
UNCERTAINTY_FINAL = TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) CHECK_NETLIST=$(CURDIR)/$(TOP_FINAL)/6_final.v \
    CHECK_SIGNOFF_RUN=$(CURDIR)/$(TOP_SIGNOFF_RUN)
# The project's own scripts cover what the sign-off command does not measure. Every one runs, and
# the target fails if any one fails.
TILE_FINAL_CHECK := FLOORPLAN_CHECK_ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb RUN_LOG_NAME_STEM=final_check
TOP_FINAL_CHECK := FLOORPLAN_CHECK_ODB=$(CURDIR)/$(TOP_FINAL)/6_final.odb RUN_LOG_NAME_STEM=final_check
OWN_CHECKS := \
    "scripts/four_state.sh" \
    "python3 scripts/scan_shift.py attn_tile" \
    "python3 scripts/scan_shift.py vantaa_attn" \
    "$(ORFS) attn_tile run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl $(TILE_FINAL_CHECK)" \
    "$(ORFS) attn_tile run RUN_SCRIPT=$(CURDIR)/flow/attn_tile/slice_report.tcl SLICE_ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb RUN_LOG_NAME_STEM=slice_report" \
    "$(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/attn_tile/slice_report.tcl SLICE_ODB=$(CURDIR)/$(TOP_FINAL)/6_final.odb SLICE_TILE_ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb RUN_LOG_NAME_STEM=slice_report" \
    "$(MAKE) --no-print-directory pin-order-check" \
    "$(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check_top.tcl $(TOP_FINAL_CHECK)" \
    "env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) FLAT_TOP_RESULTS=$(CURDIR)/$(TOP_FINAL) scripts/flat_timing.sh" \
    "env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) CLOCK_REPORT_TOP_RESULTS=$(CURDIR)/$(TOP_FINAL) scripts/clock_report.sh" \
    "env $(UNCERTAINTY_FINAL) CHECK_WORK=$(BUILD_DIR)/own_checks_uncertainty scripts/uncertainty_check.sh $(UNCERTAINTY_MODES)"

.PHONY: own-checks own-checks-cases
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $$check || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$failed failed"; \
	test $$failed -eq 0

# Each check must fail on its deliberate fault in tests/cases.
OWN_CHECK_CASES := \
    "env FOUR_STATE_REPLACE=tests/cases/four_state FOUR_STATE_WORK=$(BUILD_DIR)/own_checks_case_four_state scripts/four_state.sh" \
    "python3 scripts/scan_shift.py attn_tile --netlist tests/cases/scan_shift/cut_chain.v --chains tests/cases/scan_shift/cut_chain.tsv --work $(BUILD_DIR)/own_checks_case_cut_chain" \
    "python3 scripts/scan_shift.py attn_tile --netlist tests/cases/scan_shift/cut_chain.v --chains tests/cases/scan_shift/broken_link.tsv --work $(BUILD_DIR)/own_checks_case_broken_link" \
    "python3 scripts/scan_shift.py attn_tile --netlist tests/cases/scan_shift/cut_chain.v --chains tests/cases/scan_shift/long_chain.tsv --work $(BUILD_DIR)/own_checks_case_long_chain" \
    "env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) FLAT_SDC=tests/cases/flat_timing/fast_clock.sdc FLAT_WORK=$(BUILD_DIR)/own_checks_case_flat_timing scripts/flat_timing.sh" \
    "env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) FLAT_SDC=tests/cases/flat_timing/sram_typical_setup.sdc FLAT_MODES=func FLAT_CORNERS=slow FLAT_WORK=$(BUILD_DIR)/own_checks_case_flat_sram scripts/flat_timing.sh" \
    "env $(UNCERTAINTY_FINAL) CHECK_WORK=$(BUILD_DIR)/own_checks_case_uncertainty_hold scripts/uncertainty_check.sh func tests/cases/uncertainty/hold_alone.sdc" \
    "env $(UNCERTAINTY_FINAL) CHECK_WORK=$(BUILD_DIR)/own_checks_case_uncertainty_clock scripts/uncertainty_check.sh func tests/cases/uncertainty/eased_clock.sdc" \
    "env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) FLAT_SDC=tests/cases/flat_timing/gated_untimed.sdc FLAT_MODES=shift FLAT_CORNERS=fast FLAT_WORK=$(BUILD_DIR)/own_checks_case_flat_gated scripts/flat_timing.sh" \
    "env TILE_VIEWS=$(CURDIR)/$(TILE_FINAL_VIEWS) CLOCK_REPORT_LEVELS=tile CLOCK_REPORT_TILE_SDC=tests/cases/clock_report/clock_on_reset.sdc CLOCK_REPORT_WORK=$(BUILD_DIR)/clock_report_case scripts/clock_report.sh" \
    "$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LEVELS=attn_tile PIN_ORDER_TILE=tests/cases/pin_order/attn_tile_swapped.txt" \
    "env RESOLVE_LEVEL=attn_tile RESOLVE_MODE=func RESOLVE_NETLIST=$(TILE_FINAL)/6_final.v RESOLVE_SIGNOFF_RUN=$(BUILD_DIR)/signoff_attn_tile RESOLVE_OUT=$(BUILD_DIR)/own_checks_case_resolve_sdc/attn_tile_func_resolved.sdc RESOLVE_CASE=tests/cases/resolve_sdc/key_valid_late.sed openroad -no_init -no_splash -threads 1 -exit scripts/resolve_sdc.tcl"

own-checks-cases:
	@missed=0; \
	for check in $(OWN_CHECK_CASES); do \
	    echo "own-checks-cases: $$check"; \
	    if output=$$($$check 2>&1); then \
	        echo "own-checks-cases: FAIL the fault was not caught"; missed=$$((missed + 1)); \
	    elif echo "$$output" | grep -q ": FAIL "; then \
	        echo "own-checks-cases: caught, $$(echo "$$output" | grep ': FAIL ' | tail -1)"; \
	    else \
	        echo "own-checks-cases: FAIL the check stopped without its verdict"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "own-checks-cases: $$missed faults missed"; \
	test $$missed -eq 0

# Pin orders
# `make pin-order` writes each level's pin order from its routed database into doc/pin_order. The
# check holds the pins that the level's pins script placed at the floorplan, the routed database
# and the committed file to one order, and fails on any difference. Write the files again only on
# purpose, when the pins script or the outline changes.
PIN_ORDER_LEVELS ?= attn_tile vantaa_attn
# Each outline has its own pin orders.
PIN_ORDER_DIR := doc/pin_order$(if $(filter strips,$(OUTLINE)),,/$(OUTLINE))
PIN_ORDER_TILE ?= $(PIN_ORDER_DIR)/attn_tile.txt
PIN_ORDER_TOP ?= $(PIN_ORDER_DIR)/vantaa_attn.txt
PIN_ORDER := openroad -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl
PIN_ORDER_INPUTS_attn_tile := PIN_ORDER_FLOORPLAN=$(TILE_RESULTS)/2_floorplan.odb \
    PIN_ORDER_ODB=$(TILE_FINAL)/6_final.odb PIN_ORDER_FILE=$(PIN_ORDER_TILE)
PIN_ORDER_INPUTS_vantaa_attn := PIN_ORDER_FLOORPLAN=$(TOP_RESULTS)/2_floorplan.odb \
    PIN_ORDER_ODB=$(TOP_FINAL)/6_final.odb PIN_ORDER_FILE=$(PIN_ORDER_TOP)

.PHONY: pin-order pin-order-check
pin-order:
	mkdir -p $(sort $(dir $(PIN_ORDER_TILE) $(PIN_ORDER_TOP)))
	$(foreach level,$(PIN_ORDER_LEVELS),env $(PIN_ORDER_INPUTS_$(level)) PIN_ORDER_WRITE=1 $(PIN_ORDER) &&) true

pin-order-check:
	@failed=0; \
	$(foreach level,$(PIN_ORDER_LEVELS),env $(PIN_ORDER_INPUTS_$(level)) $(PIN_ORDER) || failed=$$((failed + 1));) \
	test $$failed -eq 0

# Hand-off
# `make handoff` gathers into $(HANDOFF_DIR)/LEVEL each level's GDS, LEF, netlist, Liberty and SPEF
# at each corner, the SDC of each mode as written and resolved, the pin order, and the tile's slice
# script. MANIFEST.txt gives every file's source, stage and checksum, the sign-off run and the
# commit. Each file comes from the database that the level's sign-off run read, and a file that is
# missing, or that differs from what sign-off read, stops the target.
HANDOFF_DIR := $(BUILD_DIR)/handoff

# Resolved SDCs
# The mode SDCs take their port budgets from the sign-off command's own Tcl, which an integrator
# does not have. scripts/resolve_sdc.tcl writes each mode's constraints again with every budget's
# clock and reference pin spelt out, from the final netlist and the sign-off run's slow parasitics.
# It stops unless a second session, without that Tcl, times the design the same from the file alone.
HANDOFF_RESOLVE_DIR ?= $(HANDOFF_DIR)/resolve
RESOLVE_SDC := openroad -no_init -no_splash -threads 1 -exit scripts/resolve_sdc.tcl
comma := ,

# Resolve one mode's budgets: level, mode, netlist, sign-off run folder
handoff_resolve = env RESOLVE_LEVEL=$(1) RESOLVE_MODE=$(2) RESOLVE_NETLIST=$(3) RESOLVE_SIGNOFF_RUN=$(4) \
    RESOLVE_TILE_VIEWS=$(TILE_FINAL_VIEWS) RESOLVE_OUT=$(HANDOFF_RESOLVE_DIR)/$(1)_$(2)_resolved.sdc $(RESOLVE_SDC)

# Stop unless a file exists
handoff_need = test -f $(1) || { echo "handoff: FAIL $(1) is missing"; exit 1; }

# Stop unless a sign-off run read this very file: run folder, file
# A sign-off run names its inputs from its own checkout, where the build folder is build, so a file
# under another BUILD_DIR is also looked up under build. The checksum still has to match.
handoff_read = $(call handoff_need,$(1)/report.json); $(call handoff_need,$(2)); \
    signed=$$(python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; print(inputs.get(sys.argv[2]) or inputs.get(sys.argv[3], ""))' \
        $(1)/report.json $(2) $(patsubst $(BUILD_DIR)/%,build/%,$(2))); \
    test -n "$$signed" || { echo "handoff: FAIL sign-off run $(1) did not read $(2)"; exit 1; }; \
    test "$$signed" = "$$(sha256sum < $(2) | cut -c1-64)" || { echo "handoff: FAIL $(2) changed after sign-off run $(1) read it"; exit 1; }; \
    echo "handoff: $(2) is the file that sign-off run $(1) read"

# Stop unless two files are the same
handoff_same = $(call handoff_need,$(1)); $(call handoff_need,$(2)); \
    cmp -s $(1) $(2) || { echo "handoff: FAIL $(1) differs from $(2)"; exit 1; }; \
    echo "handoff: $(1) is the same as $(2)"

# Stop unless a view was written after the database that it is written from
handoff_newer = $(call handoff_need,$(1)); $(call handoff_need,$(2)); \
    test $(1) -nt $(2) || { echo "handoff: FAIL $(1) is older than $(2), which it is written from"; exit 1; }; \
    echo "handoff: $(1) was written after $(2)"

# Start a level's folder and manifest: level, results folder, sign-off run folder
handoff_start = rm -rf $(HANDOFF_DIR)/$(1); mkdir -p $(HANDOFF_DIR)/$(1); \
    changed=$$(git status --porcelain | wc -l); \
    if [ $$changed -eq 0 ]; then tree=clean; else tree="dirty, $$changed changed paths listed at the end"; fi; \
    { echo "$(1) hand-off, collected by make handoff on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
      echo "commit $$(git rev-parse HEAD) at collection, working tree $$tree"; \
      echo "database $(2)/6_final.odb"; \
      echo "sign-off run $(3), verdict $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(3)/report.json)"; \
      echo; \
      printf 'file\tstage\tsource\tsha256\n'; } > $(HANDOFF_DIR)/$(1)/MANIFEST.txt

# Copy a file into a level's folder and list it: level, source, name, stage
handoff_take = $(call handoff_need,$(2)); cp $(2) $(HANDOFF_DIR)/$(1)/$(3); \
    printf '%s\t%s\t%s\t%s\n' '$(3)' '$(4)' '$(2)' "$$(sha256sum < $(2) | cut -c1-64)" >> $(HANDOFF_DIR)/$(1)/MANIFEST.txt; \
    echo "handoff: $(1)/$(3) from $(2)"

# Close a level's manifest with the working tree's changes
handoff_end = { echo; echo "working tree against the commit (git status --porcelain)"; git status --porcelain; } >> $(HANDOFF_DIR)/$(1)/MANIFEST.txt; \
    echo "handoff: $(1) complete, $$(ls $(HANDOFF_DIR)/$(1) | wc -l) files in $(HANDOFF_DIR)/$(1)"

# A sign-off run folder with its report.json stands for the run, so make builds and signs off both
# levels only where a report is missing. Sign-off itself runs every time that it is asked, and it
# takes hours. Name other run folders with TILE_SIGNOFF_RUN=FOLDER and TOP_SIGNOFF_RUN=FOLDER.
.PHONY: handoff
handoff:
	@if [ ! -f $(TILE_SIGNOFF_RUN)/report.json ] || [ ! -f $(TOP_SIGNOFF_RUN)/report.json ]; then \
	    echo "handoff: no sign-off report in $(TILE_SIGNOFF_RUN) or $(TOP_SIGNOFF_RUN), so both levels are built and signed off"; \
	    $(MAKE) vantaa_attn-signoff; \
	fi
	@$(MAKE) --no-print-directory pin-order-check

# Check the tile's files against its own sign-off and the top's
	@$(call handoff_read,$(TILE_SIGNOFF_RUN),$(TILE_FINAL)/6_final.odb)
	@$(call handoff_read,$(TILE_SIGNOFF_RUN),$(TILE_FINAL)/6_final.gds)
	@$(call handoff_same,$(TILE_FINAL)/6_final.v,$(TILE_SIGNOFF_RUN)/layout/final.v)
	@$(foreach mode,func shift,$(call handoff_read,$(TILE_SIGNOFF_RUN),constraints/attn_tile_$(mode).sdc);)
	@$(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(call handoff_read,$(TOP_SIGNOFF_RUN),$(TILE_FINAL)/attn_tile$(view));)

# Check the top's files against its sign-off
	@$(call handoff_read,$(TOP_SIGNOFF_RUN),$(TOP_FINAL)/6_final.odb)
	@$(call handoff_read,$(TOP_SIGNOFF_RUN),$(TOP_FINAL)/6_final.gds)
	@$(call handoff_same,$(TOP_FINAL)/6_final.v,$(TOP_SIGNOFF_RUN)/layout/final.v)
	@$(foreach mode,func shift,$(call handoff_read,$(TOP_SIGNOFF_RUN),constraints/vantaa_attn_$(mode).sdc);)
	@$(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(call handoff_newer,$(TOP_FINAL)/vantaa_attn$(view),$(TOP_FINAL)/6_final.odb);)

# Resolve the tile's budgets
	@$(foreach mode,func shift,$(call handoff_resolve,attn_tile,$(mode),$(TILE_FINAL)/6_final.v,$(TILE_SIGNOFF_RUN));)

# Collect the tile
	@$(call handoff_start,attn_tile,$(TILE_FINAL),$(TILE_SIGNOFF_RUN))
	@$(call handoff_take,attn_tile,$(TILE_FINAL)/6_final.gds,attn_tile.gds,final layout (eco2))
	@$(call handoff_take,attn_tile,$(TILE_FINAL)/6_final.v,attn_tile.v,final netlist (eco2))
	@$(call handoff_take,attn_tile,$(TILE_FINAL)/attn_tile.lef,attn_tile.lef,views of eco2)
	@$(foreach corner,slow typ fast,$(call handoff_take,attn_tile,$(TILE_FINAL)/attn_tile_$(corner).lib,attn_tile_$(corner).lib,views of eco2 at $(corner));)
	@$(call handoff_take,attn_tile,$(TILE_SIGNOFF_RUN)/parasitics/SS.spef,attn_tile_slow.spef,sign-off extraction SS)
	@$(call handoff_take,attn_tile,$(TILE_SIGNOFF_RUN)/parasitics/TT.spef,attn_tile_typ.spef,sign-off extraction TT)
	@$(call handoff_take,attn_tile,$(TILE_SIGNOFF_RUN)/parasitics/FF.spef,attn_tile_fast.spef,sign-off extraction FF)
	@$(foreach mode,func shift,$(call handoff_take,attn_tile,constraints/attn_tile_$(mode).sdc,attn_tile_$(mode).sdc,constraints of mode $(mode));)
	@$(foreach mode,func shift,$(call handoff_take,attn_tile,$(HANDOFF_RESOLVE_DIR)/attn_tile_$(mode)_resolved.sdc,attn_tile_$(mode)_resolved.sdc,constraints of mode $(mode)$(comma) budgets resolved on the final netlist);)
	@$(call handoff_take,attn_tile,flow/attn_tile/slices.tcl,slices.tcl,slice script)
	@$(call handoff_take,attn_tile,flow/attn_tile/slice_report.tcl,slice_report.tcl,slice report script)
	@$(call handoff_take,attn_tile,$(TILE_FINAL)/attn_tile.slices.tsv,attn_tile.slices.tsv,scripted slice sites)
	@$(call handoff_take,attn_tile,$(PIN_ORDER_TILE),attn_tile_pin_order.txt,pin order)
	@$(call handoff_end,attn_tile)

# Resolve the top's budgets
	@$(foreach mode,func shift,$(call handoff_resolve,vantaa_attn,$(mode),$(TOP_FINAL)/6_final.v,$(TOP_SIGNOFF_RUN));)

# Collect the top
	@$(call handoff_start,vantaa_attn,$(TOP_FINAL),$(TOP_SIGNOFF_RUN))
	@$(call handoff_take,vantaa_attn,$(TOP_FINAL)/6_final.gds,vantaa_attn.gds,final layout ($(TOP_FINAL_VARIANT)))
	@$(call handoff_take,vantaa_attn,$(TOP_FINAL)/6_final.v,vantaa_attn.v,final netlist ($(TOP_FINAL_VARIANT)))
	@$(call handoff_take,vantaa_attn,$(TOP_FINAL)/vantaa_attn.lef,vantaa_attn.lef,views of $(TOP_FINAL_VARIANT))
	@$(foreach corner,slow typ fast,$(call handoff_take,vantaa_attn,$(TOP_FINAL)/vantaa_attn_$(corner).lib,vantaa_attn_$(corner).lib,views of $(TOP_FINAL_VARIANT) at $(corner));)
	@$(call handoff_take,vantaa_attn,$(TOP_SIGNOFF_RUN)/parasitics/SS.spef,vantaa_attn_slow.spef,sign-off extraction SS)
	@$(call handoff_take,vantaa_attn,$(TOP_SIGNOFF_RUN)/parasitics/TT.spef,vantaa_attn_typ.spef,sign-off extraction TT)
	@$(call handoff_take,vantaa_attn,$(TOP_SIGNOFF_RUN)/parasitics/FF.spef,vantaa_attn_fast.spef,sign-off extraction FF)
	@$(foreach mode,func shift,$(call handoff_take,vantaa_attn,constraints/vantaa_attn_$(mode).sdc,vantaa_attn_$(mode).sdc,constraints of mode $(mode));)
	@$(call handoff_take,vantaa_attn,constraints/vantaa_attn_crossings.sdc,vantaa_attn_crossings.sdc,constraints sourced by both modes)
	@$(foreach mode,func shift,$(call handoff_take,vantaa_attn,$(HANDOFF_RESOLVE_DIR)/vantaa_attn_$(mode)_resolved.sdc,vantaa_attn_$(mode)_resolved.sdc,constraints of mode $(mode)$(comma) budgets resolved on the final netlist);)
	@$(call handoff_take,vantaa_attn,$(PIN_ORDER_TOP),vantaa_attn_pin_order.txt,pin order)
	@$(call handoff_end,vantaa_attn)
