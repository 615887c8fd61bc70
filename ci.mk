# Continuous integration
#
#   make ci                  the checks that every landing must pass, on both grades
#   make ci-grade GRADE=1g6  the same on one grade
#
# The run holds the function checks of each level, the flow of each level at
# full size to its finished layout with the top's ECO, sign-off's layout,
# timing and early checks of each level, the floorplan, scan, cell,
# four-state, flat timing, crosstalk, shift and drop checks with the failure
# cases of every own check, and the equivalence check of each finished netlist.
#
# Steps run side by side in lanes. Each step keeps its output in
# build/ci/logs, prints a start and an end line that begin with "ci-time",
# and shows the tail of its log when it fails. The run ends with a table of
# every step's times, and fails if any step failed.

CI_OUT    := $(BUILD)/ci$(G)
CI_LOGS   := $(CI_OUT)/logs
CI_STEP   := scripts/ci_step.sh
CI_LEVELS := scu_tile scu_top

# .ci/run sets the start, so that the package install counts
export CI_TIMES := $(CURDIR)/$(CI_OUT)/times
ifeq ($(CI_START),)
CI_START := $(shell date +%s)
endif
export CI_START

comma := ,
empty :=
space := $(empty) $(empty)
ci_list = $(subst $(space),$(comma),$(strip $(1)))

CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS   := lock placement macros grid routing parasitics slack

# Each level's flow repeats exactly only at the thread count it was closed at
CI_TILE_THREADS := 6
CI_TOP_THREADS  := 4

# Cores of sign-off's runs
# Its -j gives the cores that a run may use: the function checks then run
# that many simulations or proofs at once, and the layout checks give each
# routing session up to four threads and each timing session one. Left to
# itself it took up to 11 cores on the tile's function checks.
# The routing check runs its rule-check sessions one after another, so more
# than four cores never speed it up.
CI_FUNCTION_TOP_JOBS  := 8
CI_FUNCTION_TILE_JOBS := 4
CI_ROUTING_JOBS       := 4
CI_SMALL_JOBS         := 2

# A step's make runs its targets one at a time, since the stock flow's
# stages must never run side by side
CI_MAKE = $(MAKE) -j1 --no-print-directory

# Steps after a flow read its stages as they stand, some of them while the
# top's flow runs on. Without -o each of them would rewrite the stages' sums,
# and two makes doing that at once can corrupt a sum and redo a stage under
# the others.
CI_DONE = $(foreach level,$(CI_LEVELS),$(foreach stage,$(STAGES) eco,$(BUILD)/$(level)$(G)/$(stage).done))
CI_READ = $(CI_MAKE) $(addprefix -o ,$(CI_DONE))

.PHONY: ci ci-grade ci-steps ci-function ci-flow ci-layout ci-early ci-checks ci-equivalence

# Both grades run in turn, each with its own folder and table of times
CI_GRADES := 1g5 1g6
ci:
	@status=0; for grade in $(CI_GRADES); do \
	    echo "ci: grade $$grade"; \
	    $(MAKE) --no-print-directory ci-grade GRADE=$$grade || status=1; \
	done; exit $$status

ci-grade:
	@$(if $(filter command line environment,$(origin CI_START)),,rm -rf $(CI_TIMES))
	@mkdir -p $(CI_LOGS)
	@status=0; $(MAKE) --no-print-directory -j 8 ci-steps || status=1; \
	$(CI_STEP) --summary; exit $$status

ci-steps: ci-function ci-flow ci-layout ci-early ci-checks ci-equivalence

# Lanes
# Cores are counted as the flows' threads and sign-off's -j. They add up to
# 14, with peaks of 15 for a few seconds. The run is as long as the flow
# lane: the tile's flow, the top's flow with its ECO, and then the top's
# routing check, which alone takes about 23 minutes. Every other step ends
# beside it.
#
#   flow       tile flow (6), top up to placement with its bumps (4), top
#              flow to its ECO (4), the top's routing check (4)
#   function   the top's function checks (8), then the tile's (4)
#   tile       once the tile is routed: four-state start (1), the tile's
#              layout checks (2); once the top's function checks end: the
#              tile's early checks (2), floorplan (1) and equivalence (4);
#              once the top is finished: flat timing and crosstalk (4),
#              equivalence of the top and the cases (4)
#   top        once the top is placed and its function checks end: the
#              top's early checks (2), scan chains and the cell check's
#              cases (1); once the top is finished: the cell mix of both
#              finished levels (1), the top's other layout checks (2),
#              shift simulation (1) and drop (4)
#   bench      the testbench's own run list, from the start (2)
#
# An order-only prerequisite keeps a lane in its order.

# Function checks of each level
CI_FUNCTION_STEPS := $(addprefix ci-function-,$(CI_LEVELS))
.PHONY: $(CI_FUNCTION_STEPS)
ci-function-scu_tile: | ci-function-scu_top
$(CI_FUNCTION_STEPS): ci-function-%:
	@$(CI_STEP) function/$* $(CI_LOGS)/$*.function.log 25 \
	    signoff run signoff/$*$(G).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_$(if $(filter scu_top,$*),TOP,TILE)_JOBS) \
	    --out $(CI_OUT)/$*.function

ci-function: $(CI_FUNCTION_STEPS)
	@$(CI_STEP) --end function

# Flow of each level
# The top's make starts once the tile's views exist, so that it reads the
# routed tile's models. It stops once after placement, so that the checks of
# the placed top run beside its clock tree, routing and ECO. The bump feed
# points are written from the top's floorplan and must match the committed
# file. They are written before the top's early checks start, because
# sign-off reads that file.
.PHONY: ci-flow-scu_tile ci-place-scu_top ci-flow-scu_top
ci-flow-scu_tile:
	@$(CI_STEP) flow/scu_tile $(CI_LOGS)/scu_tile.flow.log 2 \
	    $(CI_MAKE) scu_tile-eco scu_tile-views THREADS=$(CI_TILE_THREADS)

ci-place-scu_top: ci-flow-scu_tile
	@$(CI_STEP) flow/scu_top_place $(CI_LOGS)/scu_top.place.log 2 \
	    $(CI_MAKE) scu_top-place scu_top-bumps THREADS=$(CI_TOP_THREADS)
	@$(CI_STEP) flow/bumps $(CI_LOGS)/bumps.log 0 sh -c 'git diff --stat --exit-code -- flow/scu_top/bumps.toml || \
	    { echo "flow/scu_top/bumps.toml differs from the floorplan: make scu_top-bumps and commit it"; exit 1; }'

ci-flow-scu_top: ci-place-scu_top
	@$(CI_STEP) flow/scu_top $(CI_LOGS)/scu_top.flow.log 2 \
	    $(CI_MAKE) scu_top-eco THREADS=$(CI_TOP_THREADS)

ci-flow: ci-flow-scu_tile ci-place-scu_top ci-flow-scu_top
	@$(CI_STEP) --end flow

# Layout and timing checks of each routed level
# The top's routing check runs apart from its other layout checks, each in
# its own folder, so that those end within minutes of the ECO.
CI_LAYOUT_STEPS := ci-layout-scu_tile ci-layout-scu_top ci-routing-scu_top
.PHONY: $(CI_LAYOUT_STEPS)
ci-layout-scu_tile: ci-flow-scu_tile | ci-xstart
	@$(CI_STEP) layout/scu_tile $(CI_LOGS)/scu_tile.layout.log 20 \
	    signoff run signoff/scu_tile$(G).toml --only $(call ci_list,$(CI_LAYOUT_CHECKS)) -j $(CI_SMALL_JOBS) \
	    --out $(CI_OUT)/scu_tile.layout

ci-layout-scu_top: ci-flow-scu_top | ci-cells
	@$(CI_STEP) layout/scu_top $(CI_LOGS)/scu_top.layout.log 20 \
	    signoff run signoff/scu_top$(G).toml --only $(call ci_list,$(filter-out routing,$(CI_LAYOUT_CHECKS))) \
	    -j $(CI_SMALL_JOBS) --out $(CI_OUT)/scu_top.layout

ci-routing-scu_top: ci-flow-scu_top
	@$(CI_STEP) layout/scu_top_routing $(CI_LOGS)/scu_top.routing.log 20 \
	    signoff run signoff/scu_top$(G).toml --only routing -j $(CI_ROUTING_JOBS) --out $(CI_OUT)/scu_top.routing

ci-layout: $(CI_LAYOUT_STEPS)
	@$(CI_STEP) --end layout

# Constraints and taps of each placed level
CI_EARLY_STEPS := $(addprefix ci-early-,$(CI_LEVELS))
.PHONY: $(CI_EARLY_STEPS)
ci-early-scu_tile: ci-flow-scu_tile | ci-function-scu_top
ci-early-scu_top: ci-place-scu_top | ci-function-scu_top
$(CI_EARLY_STEPS): ci-early-%:
	@$(CI_STEP) early/$*_def $(CI_LOGS)/$*.placed_def.log 0 $(CI_READ) $($*_PLACED).def
	@$(CI_STEP) early/$* $(CI_LOGS)/$*.early.log 12 \
	    signoff run signoff/$*$(G).toml --early $($*_PLACED).def -j $(CI_SMALL_JOBS) --out $(CI_OUT)/$*.early

ci-early: $(CI_EARLY_STEPS)
	@$(CI_STEP) --end early

# Own checks and their failure cases
# The chain and cell cases edit the same copy of a layout, so they run in
# one step. The floorplan check waits for both early steps, which write the
# placed layouts that it reads.
.PHONY: ci-xstart ci-floorplan ci-scan-cells ci-cells ci-flat ci-shift-sim ci-shift-ir ci-bench-runs
ci-xstart: | ci-flow-scu_tile
	@$(CI_STEP) checks/xstart $(CI_LOGS)/xstart.log 4 $(CI_MAKE) check-xstart check-xstart-cases
	@$(CI_STEP) checks/grade_designs $(CI_LOGS)/grade_designs.log 4 \
	    $(CI_MAKE) check-grade-designs check-grade-designs-cases

ci-floorplan: ci-early-scu_tile ci-early-scu_top
	@$(CI_STEP) checks/floorplan $(CI_LOGS)/floorplan.log 3 $(CI_READ) check-floorplan check-floorplan-cases

ci-scan-cells: ci-early-scu_tile ci-early-scu_top
	@$(CI_STEP) checks/chains $(CI_LOGS)/chains.log 4 $(CI_READ) check-chains check-chains-cases
	@$(CI_STEP) checks/cells $(CI_LOGS)/cells.log 8 $(CI_READ) check-cells-cases

# The cell mix is a target of the finished layouts, which sign-off's own
# checks judge too. The placed top of the 1.6 GHz grade stands at 33.5%
# SLVT and its finished top at 31.5%, since the clock tree and the hold
# buffers that come after placement are not SLVT cells. A placed layout
# has no hold buffers to count either.
ci-cells: ci-flow-scu_top | ci-scan-cells
	@$(CI_STEP) checks/cells_tile $(CI_LOGS)/cells_tile.log 1 $(CI_READ) check-cells LEVEL=scu_tile STAGE=final
	@$(CI_STEP) checks/cells_top $(CI_LOGS)/cells_top.log 1 $(CI_READ) check-cells LEVEL=scu_top STAGE=final

ci-flat: ci-flow-scu_top | ci-equiv-scu_tile
	@$(CI_STEP) checks/flat $(CI_LOGS)/flat.log 17 $(CI_READ) flat-timing-cases flat-verdict-cases
	@$(CI_STEP) checks/xtalk $(CI_LOGS)/xtalk.log 12 $(CI_READ) xtalk-timing-cases xtalk-verdict-cases

ci-shift-sim: ci-flow-scu_top | ci-layout-scu_top
	@$(CI_STEP) checks/shift_sim $(CI_LOGS)/shift_sim.log 9 $(CI_READ) shift-sim-cases

ci-shift-ir: ci-flow-scu_top | ci-shift-sim
	@$(CI_STEP) checks/shift_ir $(CI_LOGS)/shift_ir.log 8 $(CI_READ) shift-ir-cases
	@$(CI_STEP) checks/ir_func $(CI_LOGS)/ir_func.log 8 $(CI_READ) ir-func-cases

# The testbench's own run list, at 64 and 32 lanes and at the grade's core
# period. Its two builds and 28 runs took 138 s on an idle machine, on about
# one core, so it runs beside the flow lane from the start.
# Both grades share the build folder, and the second finds it built.
ci-bench-runs:
	@$(CI_STEP) checks/bench_runs $(CI_LOGS)/bench_runs.log 0 \
	    env BUILD_DIR=$(BUILD)/bench JOBS=2 PERIOD_NS=$(CORE_PERIOD_NS) tb/run.sh

ci-checks: ci-xstart ci-floorplan ci-scan-cells ci-cells ci-flat ci-shift-sim ci-shift-ir ci-bench-runs
	@$(CI_STEP) --end checks

# Last netlist of each level against the RTL, and the check's own failure
# cases
CI_EQUIV_STEPS := $(addprefix ci-equiv-,$(CI_LEVELS))
.PHONY: $(CI_EQUIV_STEPS) ci-equiv-cases
ci-equiv-scu_tile: ci-flow-scu_tile | ci-floorplan
ci-equiv-scu_top: ci-flow-scu_top | ci-flat
$(CI_EQUIV_STEPS): ci-equiv-%:
	@$(CI_STEP) equivalence/$* $(CI_LOGS)/$*.equiv.log 1 $(CI_READ) $*-equiv

ci-equiv-cases: $(CI_EQUIV_STEPS)
	@$(CI_STEP) equivalence/cases $(CI_LOGS)/equiv_cases.log 6 $(CI_READ) equiv-cases

ci-equivalence: $(CI_EQUIV_STEPS) ci-equiv-cases
	@$(CI_STEP) --end equivalence
