# Flat timing of the finished top with its tiles
#
#   make flat-timing        setup, hold and core clock figures of the top with its eight tiles as netlists
#   make flat-timing-cases  the same session on bad inputs, which must fail
#
# Each case file names on an "# expect:" line the failure it must cause. A
# case is an SDC fragment read after the mode's constraints (.sdc), a sed
# script for a copy of the tile's SPEF (.sed), or NAME=VALUE lines that
# replace the session's inputs (.env).

FLAT_OUT      := $(BUILD)/flat$(G)
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast func_typical
FLAT_TILES    := $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile))
FLAT_THREADS  := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# A session takes about 20 s and 1.7 GB. Two run side by side only while the
# machine has this much memory free, so that other runs keep their room.
FLAT_PAIR_GB := 8

.PHONY: flat-timing flat-timing-cases $(addprefix flat-session-,$(FLAT_SESSIONS))
flat-timing flat-timing-cases $(addprefix flat-session-,$(FLAT_SESSIONS)): override THREADS := $(FLAT_THREADS)

# Inputs of one session
# $(1) mode, $(2) corner. The finished netlists and extractions are read as
# they stand in the build folder and never remade from here.
flat_env = env MODE=$(1) CORNER=$(2) LIBS="$(scu_tile_LIBS_$(2))" SDC=constraints/scu_top$(G)_$(1).sdc \
    TOP=scu_top TILES="$(FLAT_TILES)" NETLISTS="$(scu_tile_FINAL)/6_final.v $(scu_top_FINAL)/6_final.v" \
    TOP_SPEF=$(scu_top_FINAL)/6_final.spef TILE_SPEF=$(scu_tile_FINAL)/6_final.spef

# $(1) mode, $(2) corner, $(3) log without its extension, $(4) replaced
# inputs. Reports go to a folder beside the log.
flat_run = $(call flat_env,$(1),$(2)) REPORT=$(dir $(3))reports $(4) \
    /usr/bin/time -v -o $(3).time $(LAYOUT_SHELL) scripts/flat_timing.tcl > $(3).log 2>&1

# One session for each mode and corner
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@mkdir -p $(FLAT_OUT)
	@echo "flat: $* started"
	@rm -f $(FLAT_OUT)/$*.log $(FLAT_OUT)/$*.time
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_OUT)/$*); status=$$?; \
	    echo "flat: $* ended: $$(tail -n 1 $(FLAT_OUT)/$*.log)"; exit $$status

# Figures each session must give as met
FLAT_MET_common       := spef_warnings spef_unannotated spef_partial
FLAT_MET_func_slow    := setup_wns hold_wns clk_insertion_max clk_skew
FLAT_MET_func_fast    := hold_wns clk_insertion_max clk_skew
FLAT_MET_func_typical := clk_insertion_max clk_skew
FLAT_MET_shift_slow   := setup_wns hold_wns
FLAT_MET_shift_fast   := hold_wns

# Summary of every session
# A session passes only with its own PASS line and every figure above met.
# A failing session may stand in the pending list under the key
# flat-timing-SESSION (flat-timing_1g6-SESSION for the 1.6 GHz grade), and
# a listed session that passes fails, since its row must then go.
# $(1) folder of the session logs, $(2) pending list
FLAT_PENDING := signoff/pending
define flat_summary
	status=0; \
	printf '%-13s %8s %10s %5s %8s %9s %5s %7s %7s %6s %7s %5s  %s\n' session setup tns fail hold tns fail \
	    'clk min' 'clk max' skew time GB verdict; \
	for session in $(FLAT_SESSIONS); do \
	    log=$(1)/$$session.log; \
	    figure() { awk -v name=$$1 '$$1 == "figure" && $$4 == name { value = $$5 } END { print (value == "" ? "-" : value) }' $$log 2>/dev/null; }; \
	    verdict=$$(grep -h '^PASS flat\|^FAIL flat' $$log 2>/dev/null | tail -n 1); \
	    [ -n "$$verdict" ] || verdict="FAIL, no verdict: $$(grep -h 'Error' $$log 2>/dev/null | tail -n 1)"; \
	    case $$session in func_slow) met="$(FLAT_MET_func_slow)";; func_fast) met="$(FLAT_MET_func_fast)";; \
	        func_typical) met="$(FLAT_MET_func_typical)";; shift_slow) met="$(FLAT_MET_shift_slow)";; \
	        shift_fast) met="$(FLAT_MET_shift_fast)";; esac; \
	    for name in $(FLAT_MET_common) $$met; do \
	        if ! grep -q "^figure [a-z]* [a-z]* $$name " $$log 2>/dev/null; then \
	            verdict="$$verdict; no $$name"; \
	        elif ! grep -q "^figure [a-z]* [a-z]* $$name .* met " $$log; then \
	            case "$$verdict" in PASS*) verdict="$$verdict; $$name missed";; esac; \
	        fi; \
	    done; \
	    row=$$(awk -v key="flat-timing$(G)-$$session" '$$1 == key { $$1 = ""; sub(/^ +/, ""); print; exit }' $(2) 2>/dev/null); \
	    case "$$verdict" in \
	        PASS*\;*|FAIL*) \
	            if [ -n "$$row" ]; then verdict="$$verdict (pending: $$(echo "$$row" | cut -c1-60))"; else status=1; fi;; \
	        *) \
	            if [ -n "$$row" ]; then verdict="FAIL, passes but $(2) lists it: remove the row"; status=1; fi;; \
	    esac; \
	    seconds=$$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' $(1)/$$session.time 2>/dev/null); \
	    memory=$$(awk '/Maximum resident set size/ { printf "%.1f", $$NF / 1048576 }' $(1)/$$session.time 2>/dev/null); \
	    printf '%-13s %8s %10s %5s %8s %9s %5s %7s %7s %6s %7s %5s  %s\n' $$session \
	        $$(figure setup_wns) $$(figure setup_tns) $$(figure setup_failing) \
	        $$(figure hold_wns) $$(figure hold_tns) $$(figure hold_failing) \
	        $$(figure clk_insertion_min) $$(figure clk_insertion_max) $$(figure clk_skew) \
	        "$${seconds:--}" "$${memory:--}" "$$verdict"; \
	done; \
	exit $$status
endef

# Run the sessions two at a time where memory allows, then judge them all
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@free_gb=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
	jobs=1; [ "$${free_gb:-0}" -ge $(FLAT_PAIR_GB) ] && jobs=2; \
	echo "flat: $$free_gb GB free, $$jobs sessions at a time, $(THREADS) threads each"; \
	$(MAKE) --no-print-directory -k -j $$jobs $(addprefix flat-session-,$(FLAT_SESSIONS)) || true
	@$(call flat_summary,$(FLAT_OUT),$(FLAT_PENDING))

# Verdicts on fixed session logs
# Each case takes the figure and verdict lines of release 1.3's logs, with
# the functional session at SS as passed or missed, and a pending list, and
# must give the outcome named: a listed miss passes, and an unlisted miss or
# a listed pass fails.
FLAT_VERDICT_CASES := tests/cases/flat_verdicts
flat_verdict_case = rm -rf $(FLAT_OUT)/verdicts; mkdir -p $(FLAT_OUT)/verdicts; \
    cp $(addprefix $(FLAT_VERDICT_CASES)/,$(addsuffix .log,$(filter-out func_slow,$(FLAT_SESSIONS)))) $(FLAT_OUT)/verdicts/; \
    cp $(FLAT_VERDICT_CASES)/$(1).log $(FLAT_OUT)/verdicts/func_slow.log; \
    ( $(call flat_summary,$(FLAT_OUT)/verdicts,$(FLAT_VERDICT_CASES)/$(2)) ) > $(FLAT_OUT)/verdicts.log 2>&1; result=$$?; \
    if [ $(3) = pass ] && [ $$result -ne 0 ] || [ $(3) = fail ] && [ $$result -eq 0 ]; then \
        echo "flat verdicts: $(1) with $(2) should $(3)"; cat $(FLAT_OUT)/verdicts.log; exit 1; \
    fi; \
    if ! grep -qF "$(4)" $(FLAT_OUT)/verdicts.log; then \
        echo "flat verdicts: $(1) with $(2) did not say '$(4)'"; cat $(FLAT_OUT)/verdicts.log; exit 1; \
    fi; \
    echo "flat verdicts: $(1) with $(2): $(3), as it should"

.PHONY: flat-verdict-cases
flat-verdict-cases: override G :=
flat-verdict-cases:
	@mkdir -p $(FLAT_OUT)
	@$(call flat_verdict_case,func_slow,pending_none,pass,PASS flat func slow)
	@$(call flat_verdict_case,func_slow_missed,pending_listed,pass,pending:)
	@$(call flat_verdict_case,func_slow_missed,pending_none,fail,FAIL flat func slow: setup_wns)
	@$(call flat_verdict_case,func_slow,pending_listed,fail,remove the row)

# Cases
# A case runs in functional mode at the typical corner, where only the core
# clock figures and the extraction have targets. The same session without
# the case runs first and must not fail on the case's expected failure, so
# that every rejection is the case's own doing.
FLAT_CASES := $(FLAT_OUT)/cases

flat-timing-cases:
	@mkdir -p $(FLAT_CASES)
	@[ -n "$(wildcard tests/cases/flat_timing_*)" ] || { echo "no case files"; exit 1; }
	@$(call flat_run,func,typical,$(FLAT_CASES)/baseline) || true
	@baseline=$$(grep -h '^PASS flat\|^FAIL flat' $(FLAT_CASES)/baseline.log | tail -n 1); \
	[ -n "$$baseline" ] || { echo "the session without a case gave no verdict"; tail -n 3 $(FLAT_CASES)/baseline.log; exit 1; }; \
	echo "without a case: $$baseline"; \
	for case in $(wildcard tests/cases/flat_timing_*); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "$$case: no expected failure is named"; exit 1; }; \
	    if echo "$$baseline" | grep -qF "$$expect"; then \
	        echo "$$case: the session fails on '$$expect' without the case"; exit 1; \
	    fi; \
	    name=$$(basename $$case); \
	    case $$case in \
	        *.sdc) inputs="EXTRA_SDC=$$case";; \
	        *.sed) sed -f $$case $(scu_tile_FINAL)/6_final.spef > $(FLAT_CASES)/tile.spef; \
	               if cmp -s $(scu_tile_FINAL)/6_final.spef $(FLAT_CASES)/tile.spef; then \
	                   echo "$$case: the case changes nothing"; exit 1; \
	               fi; \
	               inputs="TILE_SPEF=$(FLAT_CASES)/tile.spef";; \
	        *.env) inputs=$$(grep -v '^#' $$case | grep '=');; \
	        *) echo "$$case: unknown kind of case"; exit 1;; \
	    esac; \
	    if $(call flat_run,func,typical,$(FLAT_CASES)/$$name,$$inputs); then \
	        echo "$$case: the session passed a bad input"; exit 1; \
	    fi; \
	    if ! grep '^FAIL flat' $(FLAT_CASES)/$$name.log | grep -qF "$$expect"; then \
	        echo "$$case: the session failed, but not on '$$expect'"; tail -n 3 $(FLAT_CASES)/$$name.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '^FAIL flat' $(FLAT_CASES)/$$name.log; \
	done
