# Scan shift simulation of the finished netlists
#
#   make shift-sim          pattern through all 36 chains of the finished top and tiles, with the stagger
#   make shift-sim-cases    the same on edited netlists, which must fail
#
# Each case file is a sed script for a copy of the top's netlist, and names on
# an "# expect:" line the failure it must cause.

SHIFT_OUT          := $(BUILD)/shift$(G)
SHIFT_MODELS       := $(SHIFT_OUT)/cells.v
SHIFT_LIBS         := $(call kit_libs,TT)

# A flow variant of either level is simulated by naming its results folder,
# as SHIFT_TOP_RESULTS=build/scu_top/results/asap7/scu_top/eco
SHIFT_TOP_RESULTS  ?= $(scu_top_FINAL)
SHIFT_TILE_RESULTS ?= $(scu_tile_FINAL)
SHIFT_TOP_NETLIST  := $(SHIFT_TOP_RESULTS)/6_final.v
SHIFT_TILE_NETLIST := $(SHIFT_TILE_RESULTS)/6_final.v
SHIFT_TOP_DEF      := $(SHIFT_TOP_RESULTS)/6_final.def
SHIFT_TILE_DEF     := $(SHIFT_TILE_RESULTS)/6_final.def
SHIFT_LENGTHS      := $(SHIFT_OUT)/layout_lengths.txt
SHIFT_SEED         ?= 1
SHIFT_TIMER        := $(if $(wildcard /usr/bin/time),/usr/bin/time -f 'shift: the simulator took %e s and %M kB at most' -o)

.PHONY: shift-sim shift-sim-cases shift-layout-lengths

# Cell models from the typical Liberty of every flavour
$(SHIFT_OUT)/cells.sum: $(SHIFT_LIBS) FORCE
	$(call write_sum,scripts/cell_models.py $(SHIFT_LIBS))

$(SHIFT_MODELS): $(SHIFT_OUT)/cells.sum
	@mkdir -p $(SHIFT_OUT)
	python3 scripts/cell_models.py $@.new $(SHIFT_LIBS) > $(SHIFT_OUT)/cells.log 2>&1 \
	    || { tail -n 3 $(SHIFT_OUT)/cells.log; exit 1; }
	@tail -n 1 $(SHIFT_OUT)/cells.log
	mv $@.new $@

# Chain lengths traced through the finished layouts
# The netlists and layouts are read as they stand in the build folder and
# never remade from here. A chain that the trace cannot follow gets no
# length, and the bench fails it.
shift-layout-lengths:
	@mkdir -p $(SHIFT_OUT)
	@for file in $(SHIFT_TILE_DEF) $(SHIFT_TOP_DEF); do \
	    [ -f $$file ] || { echo "$$file is missing: finish both levels first"; exit 1; }; \
	done
	@python3 scripts/check_chains.py $(SHIFT_TILE_DEF) $(SHIFT_TOP_DEF) $(KIT_LEFS) $(scu_top_EXTRA_LEFS) \
	    > $(SHIFT_OUT)/layout_chains.log 2>&1 || true
	@sed -n 's/^  \(PASS\|FAIL\)  chain \([0-9]*\) runs from .*: \([0-9]*\) scan flops.*/\2 \3/p' \
	    $(SHIFT_OUT)/layout_chains.log > $(SHIFT_LENGTHS)
	@echo "$(SHIFT_LENGTHS): $$(wc -l < $(SHIFT_LENGTHS)) chain lengths from the layouts"

# Compile and run the bench on one top netlist
# $(1) top netlist, $(2) run folder. The bench takes the scan flop count of
# the larger level, which bounds its run. The simulator's exit status does
# not tell a failing bench, so the log's verdict is read.
define run_shift
	mkdir -p $(2); \
	for file in $(1) $(SHIFT_TILE_NETLIST); do \
	    [ -f $$file ] || { echo "BENCH FAIL $$file is missing" | tee $(2)/run.log; exit 1; }; \
	done; \
	top=$$(grep -c '^ *SDF[A-Za-z0-9]*_ASAP7_75t_' $(1)); \
	tile=$$(grep -c '^ *SDF[A-Za-z0-9]*_ASAP7_75t_' $(SHIFT_TILE_NETLIST)); \
	flops=$$(( top > tile ? top : tile )); \
	echo "shift: $$top scan flops in the top, $$tile in each tile"; \
	printf '%s\n' tb/shift_tb.sv tb/models/fakeram_256x128.sv $(SHIFT_TILE_NETLIST) $(1) $(SHIFT_MODELS) \
	    > $(2)/files.f; \
	rm -f $(2)/time.txt; \
	$(if $(SHIFT_TIMER),$(SHIFT_TIMER) $(2)/time.txt) \
	    $(SIMULATE) -f $(2)/files.f --top shift_tb +scan_flops=$$flops +lengths=$(SHIFT_LENGTHS) \
	    +seed=$(SHIFT_SEED) > $(2)/run.log 2>&1; \
	cat $(2)/time.txt >> $(2)/run.log 2>/dev/null; \
	grep '^shift\|^BENCH' $(2)/run.log; \
	grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q 'BENCH FAIL' $(2)/run.log
endef

shift-sim: $(SHIFT_MODELS) shift-layout-lengths
	@$(call run_shift,$(SHIFT_TOP_NETLIST),$(SHIFT_OUT)/run)

# Run each case on its edited copy of the top
shift-sim-cases: $(SHIFT_MODELS) shift-layout-lengths
	@cases="$(wildcard tests/cases/shift_*.sed)"; \
	[ -n "$$cases" ] || { echo "no case files"; exit 1; }; \
	[ -f $(SHIFT_TOP_NETLIST) ] || { echo "$(SHIFT_TOP_NETLIST) is missing"; exit 1; }; \
	for case in $$cases; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    copy=$(SHIFT_OUT)/$$(basename $$case .sed); \
	    mkdir -p $$copy; \
	    sed -f $$case $(SHIFT_TOP_NETLIST) > $$copy/scu_top.v; \
	    if cmp -s $(SHIFT_TOP_NETLIST) $$copy/scu_top.v; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    echo "$$case: simulating"; \
	    if ($(call run_shift,$$copy/scu_top.v,$$copy)) > $$copy/make.log 2>&1; then \
	        echo "$$case: the bench passed a bad netlist"; exit 1; \
	    fi; \
	    if ! grep 'BENCH FAIL' $$copy/run.log | grep -qF "$$expect"; then \
	        echo "$$case: the bench failed, but not on '$$expect'"; grep 'BENCH FAIL' $$copy/run.log | head -n 5; \
	        exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep 'BENCH FAIL' $$copy/run.log | grep -F "$$expect" | head -n 3; \
	done
