# Static drop in scan shift
#
#   make shift-ir         each rail of the finished tile and top, with every scan chain toggling
#   make shift-ir-cases   the same on bad source lists, which must fail
#
# The tile runs first, since the top spreads the tile's shift power over its
# feed vias. Each level is held to its share of the drop in its limits file.
# Each case file names on an "# expect:" line the failure it must cause.

SHIFT_IR_OUT := $(BUILD)/shift_ir

shift_ir_CLOCK_scu_tile := shift_clk
shift_ir_CLOCK_scu_top  := shift_clk0
shift_ir_TILE_POWER_scu_top := $(SHIFT_IR_OUT)/scu_tile/power_mw.txt
shift_ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

.PHONY: shift-ir shift-ir-cases

# One session on a finished level
# $(1) level, $(2) output folder, $(3) source list, or nothing for the
# level's own supply pins
define shift_ir_session
LEVEL=$(1) OUT=$(2) DB=$($(1)_FINAL)/6_final.odb SPEF=$($(1)_FINAL)/6_final.spef \
    SDC=constraints/$(1)_shift.sdc LIBS="$($(1)_LIBS_typical)" SHIFT_CLOCK=$(shift_ir_CLOCK_$(1)) \
    SUPPLY_VOLTS=$(scu_top_SUPPLY) LIMIT_PCT=$(call shift_ir_limit,$(1)) SOURCES=$(3) \
    TILE_POWER=$(shift_ir_TILE_POWER_$(1)) \
    /usr/bin/time -f 'Session: %e s, %M kB peak' $(LAYOUT_SHELL) scripts/shift_ir.tcl
endef

# Run a session and show its figures, setting failed unless it passes
define shift_ir_run
echo "$(1): $(2).log"; \
$(call shift_ir_session,$(1),$(2),$(3)) > $(2).log 2>&1; status=$$?; \
grep '^Activity\|^Power\|^Load\|^Sources\|^Tile feed\|^Note\|^PASS\|^FAIL\|^Session' $(2).log; \
if [ $$status -ne 0 ] || ! grep -qx 'Shift drop of $(1): PASS' $(2).log; then \
    echo "FAIL $(1): the shift drop did not pass"; failed=1; \
fi
endef

shift-ir:
	@mkdir -p $(SHIFT_IR_OUT)
	@failed=0; \
	$(call shift_ir_run,scu_tile,$(SHIFT_IR_OUT)/scu_tile,); \
	$(call shift_ir_run,scu_top,$(SHIFT_IR_OUT)/scu_top,flow/scu_top/bumps.toml); \
	exit $$failed

# Run each case on its edited copy of a source list
# $(1) level, $(2) case files, $(3) source list that they edit
define shift_ir_cases
	@[ -n "$(strip $(2))" ] || { echo "no case files for $(1)"; exit 1; }
	@for case in $(2); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    copy=$(SHIFT_IR_OUT)/cases/$$(basename $$case .sed); \
	    sed -f $$case $(3) > $$copy.toml; \
	    if cmp -s $(3) $$copy.toml; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    if $(call shift_ir_session,$(1),$$copy,$$copy.toml) > $$copy.log 2>&1; then \
	        echo "$$case: the check passed a bad source list"; exit 1; \
	    fi; \
	    if ! grep '^FAIL' $$copy.log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; grep '^FAIL\|^Error' $$copy.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '^FAIL' $$copy.log | grep -F "$$expect" | head -n 3; \
	done
endef

# The tile's cases edit the source list of its own run, which comes first
shift-ir-cases:
	@mkdir -p $(SHIFT_IR_OUT)/cases
	@failed=0; $(call shift_ir_run,scu_tile,$(SHIFT_IR_OUT)/scu_tile,); \
	[ -s $(SHIFT_IR_OUT)/scu_tile/sources.toml ] && [ -s $(shift_ir_TILE_POWER_scu_top) ] || \
	    { echo "$(SHIFT_IR_OUT)/scu_tile.log: the tile's session wrote no source list or power"; exit 1; }
	$(call shift_ir_cases,scu_tile,$(wildcard tests/cases/ir_shift_tile_*.sed),$(SHIFT_IR_OUT)/scu_tile/sources.toml)
	$(call shift_ir_cases,scu_top,$(wildcard tests/cases/ir_shift_top_*.sed),flow/scu_top/bumps.toml)
