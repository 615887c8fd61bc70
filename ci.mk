# Continuous integration
#
#   make ci    the checks that every landing must pass
#
# Function checks run first, then the flow of each level at full size to its
# finished layout, the top's ECO included, the early sign-off of each placed
# level, the floorplan, scan, cell and four-state checks with the failure
# cases of every own check, and the equivalence check of each finished
# netlist.

CI_OUT := $(BUILD)/ci
CI_LEVELS := scu_tile scu_top

.PHONY: ci ci-function ci-flow ci-early ci-checks ci-equivalence

# Each phase runs in a make of its own, so that the top's later phases read
# the routed tile's models that the flow phase writes
CI_PHASES := ci-function ci-flow ci-early ci-checks ci-equivalence

ci:
	@for phase in $(CI_PHASES); do \
	    $(MAKE) --no-print-directory $$phase || exit 1; \
	done

# Bench, design, mutant and coverage checks of each level
ci-function:
	@mkdir -p $(CI_OUT)
	@for level in $(CI_LEVELS); do \
	    echo "ci: function checks of $$level"; \
	    signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$$level.function \
	        > $(CI_OUT)/$$level.function.log 2>&1; status=$$?; \
	    tail -n 25 $(CI_OUT)/$$level.function.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# Flow at full size at each level, tile first: both levels to their routed
# and finished layouts, which sign-off then judges for placement, grid,
# routing and slack, against what signoff/pending lists
CI_LAYOUT_CHECKS := lock,placement,macros,grid,routing,parasitics,slack

# Each level's flow repeats exactly only at the thread count it was closed at
CI_TILE_THREADS := 6
CI_TOP_THREADS  := 4

ci-flow:
	@mkdir -p $(CI_OUT)
	@echo "ci: flow of scu_tile"
	$(MAKE) --no-print-directory scu_tile-final scu_tile-views THREADS=$(CI_TILE_THREADS)
	@echo "ci: flow of scu_top"
	$(MAKE) --no-print-directory scu_top-eco THREADS=$(CI_TOP_THREADS)
	@echo "ci: bump feed points against the top's floorplan"
	$(MAKE) --no-print-directory scu_top-bumps
	@git diff --quiet -- flow/scu_top/bumps.toml || \
	    { echo "flow/scu_top/bumps.toml differs from the floorplan: make scu_top-bumps and commit it"; exit 1; }
	@for level in $(CI_LEVELS); do \
	    echo "ci: routed $$level against sign-off's layout and timing checks"; \
	    signoff run signoff/$$level.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/$$level.layout \
	        > $(CI_OUT)/$$level.layout.log 2>&1; status=$$?; \
	    tail -n 20 $(CI_OUT)/$$level.layout.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# Constraints and taps of each placed level
ci-early: $(scu_tile_PLACED).def $(scu_top_PLACED).def
	@mkdir -p $(CI_OUT)
	@for level in $(CI_LEVELS); do \
	    echo "ci: early sign-off of $$level"; \
	    signoff run signoff/$$level.toml --early $(BUILD)/$$level/results/asap7/$$level/base/3_place.def \
	        --out $(CI_OUT)/$$level.early > $(CI_OUT)/$$level.early.log 2>&1; status=$$?; \
	    tail -n 12 $(CI_OUT)/$$level.early.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# Floorplan, scan and cell targets, the four-state start, and each check's
# own failure cases
ci-checks: check-floorplan check-floorplan-cases check-chains check-chains-cases check-cells-cases \
    check-xstart check-xstart-cases flat-timing-cases shift-sim-cases shift-ir-cases
	@echo "ci: cell mix of the placed levels"
	$(MAKE) --no-print-directory check-cells LEVEL=scu_tile STAGE=place
	$(MAKE) --no-print-directory check-cells LEVEL=scu_top STAGE=place

# Last netlist of each level against the RTL, and the check's own failure
# cases
ci-equivalence: scu_tile-equiv scu_top-equiv equiv-cases
