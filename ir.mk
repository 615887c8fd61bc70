# Static drop
#
#   make shift-ir         each rail of the finished tile and top, with every scan chain toggling,
#                         with a map and the worst regions of each
#   make shift-ir-cases   the same on bad source lists, which must fail
#   make ir-activity      workload activity of both levels for the functional drop
#   make ir-func-cases    the functional drop on bad workload tables and power maps,
#                         and the activity on a window that is not busy, which must fail
#
# The tile runs first, since the top spreads the tile's shift power map over its
# feed vias. Each level is held to its share of the drop in its limits file.
# Each case file names on an "# expect:" line the failure it must cause. The
# hand-off runs the same session in functional mode.

SHIFT_IR_OUT := $(BUILD)/shift_ir$(G)

ir_CLOCK_scu_tile_shift := shift_clk
ir_CLOCK_scu_top_shift  := shift_clk0
ir_CLOCK_scu_tile_func  := clk
ir_CLOCK_scu_top_func   := clk
ir_REGION_scu_tile      := 10
ir_REGION_scu_top       := 20
shift_ir_TILE_POWER_scu_top := $(SHIFT_IR_OUT)/scu_tile/power_map.txt
shift_ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1)$(G).limits.toml)

.PHONY: shift-ir shift-ir-cases

# Workload activity of the functional drop
# The bench's workload test is dumped from 1,500 to 5,000 ns at its own core
# period. Ingress and every SRAM are busy in every cycle of that window at
# both grades, and the script fails if any is idle in more than 2% of it. The
# tables are made again when the top's synthesis record, the bench or these
# scripts change.
IR_ACTIVITY := $(BUILD)/ir_activity$(G)
ir_WINDOW_START_NS := 1500
ir_WINDOW_STOP_NS  := 5000
ir_BENCH_PERIOD_NS := $(CORE_PERIOD_NS)
ir_BUSY_SHARE      := 0.98
ir_ACTIVITY_scu_tile := $(foreach tile,0 1 2 3 4 5 6 7,$(IR_ACTIVITY)/scu_tile_$(tile).txt)
ir_ACTIVITY_scu_top  := $(IR_ACTIVITY)/scu_top.txt

.PHONY: ir-activity
ir-activity: $(IR_ACTIVITY)/scu_top.txt

$(IR_ACTIVITY)/inputs.sum: FORCE
	$(call write_sum,$(BUILD)/scu_top$(G)/synth.sum $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.sv) \
	    scripts/workload_activity.sh scripts/workload_saif.cpp scripts/saif_activity.py, \
	    $(ir_WINDOW_START_NS) $(ir_WINDOW_STOP_NS) $(ir_BENCH_PERIOD_NS) $(ir_BUSY_SHARE))

$(IR_ACTIVITY)/scu_top.txt: $(IR_ACTIVITY)/inputs.sum
	@OUT=$(IR_ACTIVITY) SYNTH_SUM=$(BUILD)/scu_top$(G)/synth.sum START_NS=$(ir_WINDOW_START_NS) \
	    STOP_NS=$(ir_WINDOW_STOP_NS) PERIOD_NS=$(ir_BENCH_PERIOD_NS) BUSY_SHARE=$(ir_BUSY_SHARE) \
	    VERILATE="$(VERILATE)" THREADS=$(THREADS) \
	    scripts/workload_activity.sh
$(ir_ACTIVITY_scu_tile): $(IR_ACTIVITY)/scu_top.txt

# One session on a finished level
# $(1) level, $(2) output folder, $(3) source list, or nothing for the
# level's own supply pins, $(4) mode, $(5) the tile's power map in that mode,
# $(6) workload tables if not the level's own
define static_ir_session
LEVEL=$(1) OUT=$(2) MODE=$(4) DB=$($(1)_FINAL)/6_final.odb SPEF=$($(1)_FINAL)/6_final.spef \
    SDC=constraints/$(1)$(G)_$(4).sdc LIBS="$($(1)_LIBS_typical)" CLOCK=$(ir_CLOCK_$(1)_$(4)) \
    SUPPLY_VOLTS=$(scu_top_SUPPLY) LIMIT_PCT=$(call shift_ir_limit,$(1)) SOURCES=$(3) TILE_POWER=$(5) \
    ACTIVITY="$(if $(filter func,$(4)),$(or $(6),$(ir_ACTIVITY_$(1))))" \
    /usr/bin/time -f 'Session: %e s, %M kB peak' $(LAYOUT_SHELL) scripts/static_ir.tcl
endef
shift_ir_session = $(call static_ir_session,$(1),$(2),$(3),shift,$(shift_ir_TILE_POWER_$(1)))

# Map and worst regions of each rail from a session's voltage maps
# $(1) level, $(2) session folder, $(3) mode, $(4) folder of the maps if
# not the session's. Sets failed unless both are drawn.
define ir_maps
rm -f $(or $(4),$(2))/$(3)_regions.txt; \
for net in VDD VSS; do \
    python3 scripts/ir_map.py $(2)/$$net.voltage.csv --net $$net --supply $(scu_top_SUPPLY) \
        --def $($(1)_FINAL)/6_final.def --region $(ir_REGION_$(1)) --png $(or $(4),$(2))/$(3)_$$net.png \
        --table $(or $(4),$(2))/$(3)_regions.txt --title "$(1) $(3) $$net" || failed=1; \
done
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
	$(call ir_maps,scu_tile,$(SHIFT_IR_OUT)/scu_tile,shift); \
	$(call shift_ir_run,scu_top,$(SHIFT_IR_OUT)/scu_top,flow/scu_top/bumps.toml); \
	$(call ir_maps,scu_top,$(SHIFT_IR_OUT)/scu_top,shift); \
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

# Cases of the functional drop
# A tile case edits tile 0's workload table and a top case the tile's
# functional power map, each for one session. An activity case gives the
# table script other arguments on the same dump.
IR_FUNC_CASES := $(SHIFT_IR_OUT)/func_cases

# Run each case on its edited copy of a file
# $(1) level, $(2) case files, $(3) file that they edit, $(4) session of a copy
define ir_func_cases
	@[ -n "$(strip $(2))" ] || { echo "no case files for $(1)"; exit 1; }
	@for case in $(2); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    copy=$(IR_FUNC_CASES)/$$(basename $$case .sed); \
	    sed -f $$case $(3) > $$copy.txt; \
	    if cmp -s $(3) $$copy.txt; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    if $(4) > $$copy.log 2>&1; then \
	        echo "$$case: the check passed a bad file"; exit 1; \
	    fi; \
	    if ! grep '^FAIL' $$copy.log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; grep '^FAIL\|^Error' $$copy.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '^FAIL' $$copy.log | grep -F "$$expect" | head -n 3; \
	done
endef

.PHONY: ir-func-cases
ir-func-cases: $(IR_ACTIVITY)/scu_top.txt
	@mkdir -p $(IR_FUNC_CASES)
	@[ -n "$(wildcard tests/cases/ir_activity_*.args)" ] || { echo "no activity case files"; exit 1; }
	@for case in $(wildcard tests/cases/ir_activity_*.args); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    log=$(IR_FUNC_CASES)/$$(basename $$case .args).log; \
	    if python3 scripts/saif_activity.py $(IR_ACTIVITY)/workload.saif --from-ns $(ir_WINDOW_START_NS) \
	        --period-ns $(ir_BENCH_PERIOD_NS) --busy-share $(ir_BUSY_SHARE) \
	        --table scu_tb/scu_tb/dut=$(IR_FUNC_CASES)/table.txt \
	        --busy scu_tb/scu_tb/dut/ingress_valid $$(grep -v '^#' $$case) > $$log 2>&1; then \
	        echo "$$case: the check passed a window that is not busy"; exit 1; \
	    fi; \
	    if ! grep '^FAIL' $$log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; grep '^FAIL' $$log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '^FAIL' $$log | grep -F "$$expect"; \
	done
	@$(call static_ir_session,scu_tile,$(IR_FUNC_CASES)/scu_tile,,func,,$(IR_ACTIVITY)/scu_tile_0.txt) \
	    > $(IR_FUNC_CASES)/scu_tile.log 2>&1; \
	[ -s $(IR_FUNC_CASES)/scu_tile/power_map.txt ] || \
	    { echo "$(IR_FUNC_CASES)/scu_tile.log: the tile's session wrote no power map"; exit 1; }
	$(call ir_func_cases,scu_tile,$(wildcard tests/cases/ir_func_tile_*.sed),$(IR_ACTIVITY)/scu_tile_0.txt,$(call \
	    static_ir_session,scu_tile,$$copy,,func,,$$copy.txt))
	$(call ir_func_cases,scu_top,$(wildcard tests/cases/ir_func_top_*.sed),$(IR_FUNC_CASES)/scu_tile/power_map.txt,$(call \
	    static_ir_session,scu_top,$$copy,flow/scu_top/bumps.toml,func,$$copy.txt))
