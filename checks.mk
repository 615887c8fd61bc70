# Checks of the targets that sign-off does not measure
#
#   make check-cells LEVEL=scu_tile         cell mix, hold buffers and utilization of the finished tile
#   make check-cells LEVEL=scu_top          cell mix, hold buffers and tile channels of the finished top
#   make check-cells LEVEL=... STAGE=place  the same at another stage (place, cts, route or final)
#   make check-cells-cases                  the cell check on bad layouts, which must fail
#   make check-chains                       the 36 scan chains through the placed tile and top
#   make check-chains-cases                 the chain check on bad layouts, which must fail
#   make check-xstart                       control outputs after both resets, from an unknown start
#   make check-xstart-cases                 the same on RTL with a register left unreset, which must fail
#   make bench-misses                       the bench runs that the RTL fails, kept as listed misses
#
# Each case file names on an "# expect:" line the failure it must cause.

CHECKS_OUT := $(BUILD)/checks$(G)
LEVEL ?= scu_tile
STAGE ?= final

.PHONY: check-cells check-cells-cases check-chains check-chains-cases check-xstart check-xstart-cases

# Layouts of later stages as DEF
$(foreach level,scu_tile scu_top, \
    $(eval $(call stage_def,$(level),4_cts,cts)) \
    $(eval $(call stage_def,$(level),5_route,route)) \
    $(eval $(call stage_def,$(level),6_final,final)))

# The last layout of each level comes from its ECO
$(scu_tile_FINAL)/6_final.def: $(BUILD)/scu_tile$(G)/eco.done
	@test -f $@
$(scu_top_FINAL)/6_final.def: $(BUILD)/scu_top$(G)/eco.done
	@test -f $@

check_db_place := 3_place
check_db_cts   := 4_cts
check_db_route := 5_route
check_db_final := 6_final
check_kind_scu_tile := tile
check_kind_scu_top  := top

ifneq ($(filter check-cells,$(MAKECMDGOALS)),)
ifeq ($(check_db_$(STAGE)),)
$(error STAGE must be place, cts, route or final)
endif
ifeq ($(check_kind_$(LEVEL)),)
$(error LEVEL must be scu_tile or scu_top)
endif
endif

# Cell mix, hold buffers, utilization and channels
check-cells: $(if $(filter final,$(STAGE)),$($(LEVEL)_FINAL),$($(LEVEL)_RESULTS))/$(check_db_$(STAGE)).def
	python3 scripts/check_cells.py $< $(KIT_LEFS) $($(LEVEL)_EXTRA_LEFS) --level $(check_kind_$(LEVEL))

# Run each case on its edited copy of a layout
# $(1) case files, $(2) layout they edit, $(3) check command, which reads
# $(CHECKS_OUT)/case.def
define run_cases
	@mkdir -p $(CHECKS_OUT)
	@[ -n "$(strip $(1))" ] || { echo "no case files"; exit 1; }
	@for case in $(1); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    sed -f $$case $(2) > $(CHECKS_OUT)/case.def; \
	    if cmp -s $(2) $(CHECKS_OUT)/case.def; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    if $(3) > $(CHECKS_OUT)/case.log 2>&1; then \
	        echo "$$case: the check passed a bad layout"; exit 1; \
	    fi; \
	    if ! grep 'FAIL' $(CHECKS_OUT)/case.log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; grep 'FAIL' $(CHECKS_OUT)/case.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep 'FAIL' $(CHECKS_OUT)/case.log | grep -F "$$expect" | head -n 3; \
	done
endef

check-cells-cases: $(scu_tile_PLACED).def $(scu_top_PLACED).def
	$(call run_cases,$(wildcard tests/cases/check_cells_tile_*.sed),$(scu_tile_PLACED).def, \
	    python3 scripts/check_cells.py $(CHECKS_OUT)/case.def $(KIT_LEFS) --level tile)
	$(call run_cases,$(wildcard tests/cases/check_cells_top_*.sed),$(scu_top_PLACED).def, \
	    python3 scripts/check_cells.py $(CHECKS_OUT)/case.def $(KIT_LEFS) $(scu_top_EXTRA_LEFS) --level top)

# Scan chains of both levels
check-chains: $(scu_tile_PLACED).def $(scu_top_PLACED).def
	python3 scripts/check_chains.py $^ $(KIT_LEFS) $(scu_top_EXTRA_LEFS)

check-chains-cases: $(scu_tile_PLACED).def $(scu_top_PLACED).def
	$(call run_cases,$(wildcard tests/cases/check_chains_tile_*.sed),$(scu_tile_PLACED).def, \
	    python3 scripts/check_chains.py $(CHECKS_OUT)/case.def $(scu_top_PLACED).def $(KIT_LEFS) $(scu_top_EXTRA_LEFS))
	$(call run_cases,$(wildcard tests/cases/check_chains_top_*.sed),$(scu_top_PLACED).def, \
	    python3 scripts/check_chains.py $(scu_tile_PLACED).def $(CHECKS_OUT)/case.def $(KIT_LEFS) $(scu_top_EXTRA_LEFS))

# Four-state start
# $(1) folder of the RTL, $(2) run folder. The simulator's exit status does
# not tell a failing bench, so the log's verdict is read.
XSTART_OUT := $(BUILD)/xstart$(G)
define run_xstart
	mkdir -p $(2); \
	ls tb/models/*.sv $(1)/*.sv tb/xstart_tb.sv > $(2)/files.f; \
	$(SIMULATE) -f $(2)/files.f --top xstart_tb 2>&1 | tee $(2)/run.log | grep '^xstart\|^BENCH'; \
	grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q 'BENCH FAIL' $(2)/run.log
endef

check-xstart:
	@$(call run_xstart,rtl,$(XSTART_OUT)/rtl)

check-xstart-cases:
	@for case in tests/cases/xstart_*.patch; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    copy=$(XSTART_OUT)/$$(basename $$case .patch); \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	    patch -s -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
	    if ($(call run_xstart,$$copy/rtl,$$copy)) > /dev/null; then \
	        echo "$$case: the bench passed a bad design"; exit 1; \
	    fi; \
	    if ! grep 'BENCH FAIL' $$copy/run.log | grep -qF "$$expect"; then \
	        echo "$$case: the bench failed, but not on '$$expect'"; tail -n 5 $$copy/run.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep 'BENCH FAIL' $$copy/run.log | head -n 3; \
	done

# Design descriptions of the 1.6 GHz grade
# Each is written from the released grade's with the grade's period and
# constraints, and the committed copy must match what the script writes.
.PHONY: grade-designs check-grade-designs check-grade-designs-cases
grade_design = python3 scripts/grade_design.py designs/$(1).json --suffix _1g6 --period-ns $(call grade_period,_1g6)

grade-designs:
	$(foreach level,scu_tile scu_top,$(call grade_design,$(level)) > designs/$(level)_1g6.json;)

check-grade-designs:
	$(foreach level,scu_tile scu_top,$(call grade_design,$(level)) --check designs/$(level)_1g6.json;)

check-grade-designs-cases:
	@mkdir -p $(CHECKS_OUT)
	@for case in tests/cases/grade_design_*.sed; do \
	    sed -f $$case designs/scu_top_1g6.json > $(CHECKS_OUT)/grade_design.json; \
	    if cmp -s designs/scu_top_1g6.json $(CHECKS_OUT)/grade_design.json; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    if $(call grade_design,scu_top) --check $(CHECKS_OUT)/grade_design.json; then \
	        echo "$$case: the check passed a wrong description"; exit 1; \
	    fi; \
	    echo "$$case: rejected"; \
	done

# Listed misses of the bench
# A tile whose LANES does not divide 64 scans 8 codes a cycle, short of one
# code per four lanes, and the workload run fails on its rate at such a
# width. The runs stay here as they are, outside CI, and fail until the
# RTL meets the rate.
BENCH_MISSES := "+lanes=48 +test=workload" "+lanes=37 +test=workload"
.PHONY: bench-misses
bench-misses:
	env BUILD_DIR=$(BUILD)/bench_misses JOBS=$(THREADS) PERIOD_NS=$(CORE_PERIOD_NS) tb/run.sh $(BENCH_MISSES)
