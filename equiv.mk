# Equivalence of the last netlist with the RTL
#
#   make scu_tile-equiv   the tile's last netlist against the RTL
#   make scu_top-equiv    the top's last netlist against the RTL, each tile a box compared at its pins
#   make equiv-cases      the same check on bad netlists, which must fail
#
# Each case file names on an "# expect:" line the failure it must cause.

# Last stage of the flow, and the saved database of each stage
EQUIV_STAGE  ?= place
scu_tile_EQUIV_STAGE ?= eco
scu_top_EQUIV_STAGE  ?= eco
EQUIV_BUDGET ?= 480
equiv_db_place := 3_place
equiv_db_route := 5_route
equiv_db_final := 6_final
equiv_db_eco   := 6_final

# Folder of a level's database at a stage
equiv_dir = $(if $(filter eco,$(2)),$($(1)_FINAL),$($(1)_RESULTS))

# Settings of each level
# Both levels run on clk and ring_clk. The scan flops are proved with
# scan_en held low, and the scan outputs, which only the layout drives, are
# left out of both sides.
scu_tile_CLOCKS := clk ring_clk
scu_top_CLOCKS  := clk ring_clk
EQUIV_HOLD         := scan_en=0
EQUIV_REMOVE_PORTS := scan_out

.PHONY: equiv-cases

# $(1) level
define equiv_rules
$(1)_EQUIV_DIR := $(BUILD)/$(1)$(G)/equiv
$(1)_EQUIV_ENV  = EQUIV_TOP=$(1) EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(SLOW_LIBS) $($(1)_EXTRA_LIBS)" \
    EQUIV_BLACKBOXES="$($(1)_BLACKBOXES)" EQUIV_CLOCKS="$($(1)_CLOCKS)" EQUIV_HOLD="$(EQUIV_HOLD)" \
    EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_X=$($(1)_EQUIV_X) \
    EQUIV_STAGES=$(BUILD)/$(1)$(G)/synth/stages EQUIV_BUDGET=$(EQUIV_BUDGET) THREADS=$(THREADS)

# Netlist of the last stage without the removed ports
$(1)_EQUIV_DB := $$(call equiv_dir,$(1),$($(1)_EQUIV_STAGE))/$(equiv_db_$($(1)_EQUIV_STAGE)).odb

$$($(1)_EQUIV_DIR)/netlist.sum: $(BUILD)/$(1)$(G)/$($(1)_EQUIV_STAGE).done FORCE
	$$(call write_sum,$$($(1)_EQUIV_DB) flow/common/write_netlist.tcl,$(EQUIV_REMOVE_PORTS))

$$($(1)_EQUIV_DIR)/netlist.v: $$($(1)_EQUIV_DIR)/netlist.sum
	@mkdir -p $$(dir $$@)
	DB=$$($(1)_EQUIV_DB) NETLIST=$$@ REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	    $$(LAYOUT_SHELL) flow/common/write_netlist.tcl > $$($(1)_EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $$($(1)_EQUIV_DIR)/netlist.log; exit 1; }

.PHONY: $(1)-equiv
$(1)-equiv: $$($(1)_EQUIV_DIR)/netlist.v
	@echo "equivalence: $(1) at $($(1)_EQUIV_STAGE)"
	@$$($(1)_EQUIV_ENV) EQUIV_NETLIST=$$< EQUIV_DIR=$$($(1)_EQUIV_DIR) $$(EQUIVALENCE)
endef

$(foreach level,scu_tile scu_top,$(eval $(call equiv_rules,$(level))))

# Run each case of a level on its edited copy of the netlist
# $(1) level
define equiv_cases
	@cases="$(wildcard tests/cases/equiv_$(1)_*.sed)"; [ -n "$$cases" ] || { echo "no case files"; exit 1; }; \
	for case in $$cases; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    mkdir -p $(BUILD)/$(1)$(G)/equiv_case; \
	    sed -f $$case $($(1)_EQUIV_DIR)/netlist.v > $(BUILD)/$(1)$(G)/equiv_case/netlist.v; \
	    if cmp -s $($(1)_EQUIV_DIR)/netlist.v $(BUILD)/$(1)$(G)/equiv_case/netlist.v; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    echo "$$case: changed lines"; diff $($(1)_EQUIV_DIR)/netlist.v $(BUILD)/$(1)$(G)/equiv_case/netlist.v | grep '^>'; \
	    if $($(1)_EQUIV_ENV) EQUIV_NETLIST=$(BUILD)/$(1)$(G)/equiv_case/netlist.v EQUIV_DIR=$(BUILD)/$(1)$(G)/equiv_case \
	        $(EQUIVALENCE) > $(BUILD)/$(1)$(G)/equiv_case/check.log 2>&1; then \
	        echo "$$case: the check passed a bad netlist"; exit 1; \
	    fi; \
	    if ! grep '^FAIL' $(BUILD)/$(1)$(G)/equiv_case/check.log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; tail -n 3 $(BUILD)/$(1)$(G)/equiv_case/check.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '^FAIL' $(BUILD)/$(1)$(G)/equiv_case/check.log; \
	done
endef

equiv-cases: $(scu_tile_EQUIV_DIR)/netlist.v $(scu_top_EQUIV_DIR)/netlist.v
	$(call equiv_cases,scu_tile)
	$(call equiv_cases,scu_top)
