# Crosstalk bound on the routed design
#
#   make xtalk-timing        setup at SS with coupling counted twice, hold at FF without it, every level and mode
#   make xtalk-timing-cases  the same sessions on bad inputs, which must fail
#   make xtalk-verdict-cases the verdicts on fixed logs against pending lists
#   make xtalk-couplings     the most coupled nets of each level, from its extraction
#   make xtalk-tile-models   the tile's SS and FF models under the bound, for the top's ECO
#
# Each level is timed alone (the top with the tile's models) and flat, from
# the finished layouts' extractions as they stand in the build folder.

XTALK_OUT     := $(BUILD)/xtalk$(G)
XTALK_LEVELS  := tile top flat
XTALK_MODES   := func shift
XTALK_SETUP_COUPLING ?= 2
XTALK_HOLD_COUPLING  ?= 0
XTALK_SESSIONS := $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(level)_$(mode)_slow $(level)_$(mode)_fast))

.PHONY: xtalk-timing xtalk-timing-cases xtalk-couplings $(addprefix xtalk-session-,$(XTALK_SESSIONS))

# Inputs of each level
# $(1) mode, $(2) corner
xtalk_tile = LIBS="$(scu_tile_LIBS_$(2))" TOP=scu_tile NETLISTS="$(scu_tile_FINAL)/6_final.v" \
    SPEF=$(scu_tile_FINAL)/6_final.spef SDC=constraints/scu_tile$(G)_$(1).sdc
xtalk_top = LIBS="$(scu_top_LIBS_$(2))" TOP=scu_top NETLISTS="$(scu_top_FINAL)/6_final.v" \
    SPEF=$(scu_top_FINAL)/6_final.spef SDC=constraints/scu_top$(G)_$(1).sdc
xtalk_flat = LIBS="$(scu_tile_LIBS_$(2))" TOP=scu_top TILES="$(FLAT_TILES)" \
    NETLISTS="$(scu_tile_FINAL)/6_final.v $(scu_top_FINAL)/6_final.v" \
    SPEF=$(scu_top_FINAL)/6_final.spef TILE_SPEF=$(scu_tile_FINAL)/6_final.spef SDC=constraints/scu_top$(G)_$(1).sdc

# The slow corner judges setup and the fast one hold
xtalk_check_slow    := setup
xtalk_check_fast    := hold
xtalk_coupling_slow  = $(XTALK_SETUP_COUPLING)
xtalk_coupling_fast  = $(XTALK_HOLD_COUPLING)

# $(1) level, $(2) mode, $(3) corner, $(4) log without its extension, $(5) replaced inputs
xtalk_run = env LEVEL=$(1) MODE=$(2) CORNER=$(3) CHECK=$(xtalk_check_$(3)) COUPLING=$(xtalk_coupling_$(3)) \
    $(call xtalk_$(1),$(2),$(3)) REPORT=$(dir $(4))reports $(5) \
    /usr/bin/time -v -o $(4).time $(LAYOUT_SHELL) scripts/xtalk_timing.tcl > $(4).log 2>&1

$(addprefix xtalk-session-,$(XTALK_SESSIONS)): xtalk-session-%:
	@mkdir -p $(XTALK_OUT)
	@rm -f $(XTALK_OUT)/$*.log $(XTALK_OUT)/$*.time
	@echo "xtalk: $* started"
	@$(call xtalk_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(XTALK_OUT)/$*); \
	    echo "xtalk: $* ended: $$(tail -n 1 $(XTALK_OUT)/$*.log)"

# Run the sessions two at a time where memory allows, then judge them all
# A session passes only with its own PASS line and a slack on the judged
# side, or fails under a row of the pending list, keyed
# xtalk-timing-SESSION, which must go once the session passes.
XTALK_PENDING := signoff/pending
xtalk-timing: override THREADS := $(FLAT_THREADS)
xtalk-timing:
	@mkdir -p $(XTALK_OUT)
	@free_gb=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
	jobs=1; [ "$${free_gb:-0}" -ge $(FLAT_PAIR_GB) ] && jobs=2; \
	echo "xtalk: coupling x$(XTALK_SETUP_COUPLING) for setup at SS, x$(XTALK_HOLD_COUPLING) for hold at FF, $$jobs sessions at a time"; \
	$(MAKE) --no-print-directory -k -j $$jobs $(addprefix xtalk-session-,$(XTALK_SESSIONS)) THREADS=$(THREADS) || true
	@XTALK_KEY=xtalk-timing$(G) scripts/xtalk_verdicts.sh $(XTALK_OUT) $(XTALK_PENDING) $(XTALK_SESSIONS)

# Cases
# A case runs at one session, named on its "# session:" line, and must make
# it fail with the text of its "# expect:" line. The same session without
# the case must pass first, so that every rejection is the case's own doing.
# A case is an SDC fragment read after the mode's constraints (.sdc), a sed
# script for a copy of the level's extraction (.sed), or NAME=VALUE lines
# that replace the session's inputs (.env).
XTALK_CASES := $(XTALK_OUT)/cases

# One session of a case, picked by the shell's level, mode and corner
# $(1) log without its extension, $(2) replaced inputs
xtalk_case_arm = "$(1) $(2)") $(call xtalk_run,$(1),$$mode,$(2),$(3),$(4));;
xtalk_case_run = case "$$level $$corner" in \
    $(foreach level,$(XTALK_LEVELS),$(foreach corner,slow fast,$(call xtalk_case_arm,$(level),$(corner),$(1),$(2)))) \
    *) echo "no session $$level $$mode $$corner"; false;; esac

xtalk-timing-cases: override THREADS := $(FLAT_THREADS)
xtalk-timing-cases:
	@mkdir -p $(XTALK_CASES)
	@rm -f $(XTALK_CASES)/*.passed
	@[ -n "$(wildcard tests/cases/xtalk_timing_*)" ] || { echo "no case files"; exit 1; }
	@for case in $(wildcard tests/cases/xtalk_timing_*); do \
	    name=$$(basename $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    session=$$(sed -n 's/^# session: //p' $$case); \
	    [ -n "$$expect" ] && [ -n "$$session" ] || { echo "$$case: no session or expected failure is named"; exit 1; }; \
	    set -- $$(echo $$session | tr _ ' '); level=$$1; mode=$$2; corner=$$3; \
	    if [ ! -f $(XTALK_CASES)/$$session.passed ]; then \
	        echo "xtalk case: $$session without a case"; \
	        $(call xtalk_case_run,$(XTALK_CASES)/$$session) \
	            || { echo "$$case: $$session fails without the case"; tail -n 3 $(XTALK_CASES)/$$session.log; exit 1; }; \
	        touch $(XTALK_CASES)/$$session.passed; \
	    fi; \
	    case $$case in \
	        *.sdc) inputs="EXTRA_SDC=$$case";; \
	        *.sed) spef=$(scu_top_FINAL)/6_final.spef; [ $$level = tile ] && spef=$(scu_tile_FINAL)/6_final.spef; \
	               sed -f $$case $$spef > $(XTALK_CASES)/case.spef; \
	               if cmp -s $$spef $(XTALK_CASES)/case.spef; then echo "$$case: the case changes nothing"; exit 1; fi; \
	               inputs="SPEF=$(XTALK_CASES)/case.spef";; \
	        *.env) inputs=$$(grep -v '^#' $$case | grep '=');; \
	        *) echo "$$case: unknown kind of case"; exit 1;; \
	    esac; \
	    echo "xtalk case: $$name on $$session"; \
	    if $(call xtalk_case_run,$(XTALK_CASES)/$$name,$$inputs); then \
	        echo "$$case: the session passed a bad input"; exit 1; \
	    fi; \
	    if ! grep '^FAIL xtalk' $(XTALK_CASES)/$$name.log | grep -qF "$$expect"; then \
	        echo "$$case: the session failed, but not on '$$expect'"; tail -n 3 $(XTALK_CASES)/$$name.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '^FAIL xtalk' $(XTALK_CASES)/$$name.log; \
	done; \
	rm -f $(XTALK_CASES)/*.passed $(XTALK_CASES)/case.spef

# Verdicts on fixed session logs, each with a pending list that must give
# the outcome named: a listed failure passes, and an unlisted failure, a
# listed pass or a pass without its slack fails
XTALK_VERDICT_CASES := tests/cases/xtalk_verdicts
xtalk_verdict_case = scripts/xtalk_verdicts.sh $(XTALK_VERDICT_CASES) $(XTALK_VERDICT_CASES)/$(1) $(2) \
    > $(XTALK_OUT)/verdicts.log 2>&1; result=$$?; \
    if [ $(3) = pass ] && [ $$result -ne 0 ] || [ $(3) = fail ] && [ $$result -eq 0 ]; then \
        echo "xtalk verdicts: $(1) on $(2) should $(3)"; cat $(XTALK_OUT)/verdicts.log; exit 1; \
    fi; \
    if [ -n "$(4)" ] && ! grep -qF "$(4)" $(XTALK_OUT)/verdicts.log; then \
        echo "xtalk verdicts: $(1) on $(2) did not say '$(4)'"; cat $(XTALK_OUT)/verdicts.log; exit 1; \
    fi; \
    echo "xtalk verdicts: $(1) on $(2): $(3), as it should"

.PHONY: xtalk-verdict-cases
xtalk-verdict-cases:
	@mkdir -p $(XTALK_OUT)
	@$(call xtalk_verdict_case,pending_listed,top_func_slow top_func_fast,pass,pending:)
	@$(call xtalk_verdict_case,pending_other,top_func_slow top_func_fast,fail,setup slack below zero)
	@$(call xtalk_verdict_case,pending_stale,top_func_slow top_func_fast,fail,remove the row)
	@$(call xtalk_verdict_case,pending_listed,top_func_slow tile_func_slow,fail,no slack read)
	@$(call xtalk_verdict_case,pending_listed,top_func_slow top_shift_fast,fail,no verdict)

# Tile models under the bound, which the top's ECO times its bound scenes
# with, from the functional constraints without their driving cells
XTALK_TILE_MODELS := $(BUILD)/scu_tile$(G)/xtalk_views
export XTALK_TILE_MODELS_DIR := $(CURDIR)/$(XTALK_TILE_MODELS)
XTALK_MODEL_FILES := $(XTALK_TILE_MODELS)/scu_tile_bound_slow.lib $(XTALK_TILE_MODELS)/scu_tile_bound_fast.lib
.PHONY: xtalk-tile-models
xtalk-tile-models: $(XTALK_MODEL_FILES)

$(XTALK_TILE_MODELS)/models.sum: $(scu_tile_FINAL)/6_final.odb $(scu_tile_FINAL)/6_final.spef FORCE
	$(call write_sum,$(scu_tile_FINAL)/6_final.odb $(scu_tile_FINAL)/6_final.spef flow/scu_top/xtalk_tile_models.tcl \
	    constraints/scu_tile$(G)_func.sdc flow/common/asap7.mk,$(XTALK_SETUP_COUPLING) $(XTALK_HOLD_COUPLING))

$(XTALK_TILE_MODELS)/scu_tile_bound_slow.lib: $(XTALK_TILE_MODELS)/models.sum
	@mkdir -p $(XTALK_TILE_MODELS)
	$(call views_sdc,scu_tile) > $(XTALK_TILE_MODELS)/scu_tile_views.sdc
	$(foreach corner,slow fast, \
	    CORNER=$(corner) MODEL=$(XTALK_TILE_MODELS)/scu_tile_bound_$(corner).lib LIBS="$(scu_tile_LIBS_$(corner))" \
	    DB=$(scu_tile_FINAL)/6_final.odb SPEF=$(scu_tile_FINAL)/6_final.spef SDC=$(XTALK_TILE_MODELS)/scu_tile_views.sdc \
	    COUPLING=$(xtalk_coupling_$(corner)) $(LAYOUT_SHELL) flow/scu_top/xtalk_tile_models.tcl \
	    > $(XTALK_TILE_MODELS)/$(corner).log 2>&1 || { tail -n 20 $(XTALK_TILE_MODELS)/$(corner).log; exit 1; };)
	@grep -h '^Tile model' $(XTALK_TILE_MODELS)/*.log

$(XTALK_TILE_MODELS)/scu_tile_bound_fast.lib: $(XTALK_TILE_MODELS)/scu_tile_bound_slow.lib

# The ECO is redone when these models change
$(BUILD)/scu_top$(G)/bound_models.sum: $(XTALK_MODEL_FILES) FORCE
	$(call write_sum,$(XTALK_MODEL_FILES))

$(BUILD)/scu_top$(G)/eco.done: $(BUILD)/scu_top$(G)/bound_models.sum

# Most coupled nets of each level's buses, each named by the register or
# port that drives it through its buffers: the spine's at the top, and the
# lane array's, page buffer's and address generator's in the tile
xtalk_buses_top  := u_distributor|u_stop_b|u_merge|u_tile_
xtalk_buses_tile := u_lane_array|u_page_buffer|u_addr_gen|u_bist

.PHONY: xtalk-couplings-top xtalk-couplings-tile
xtalk-couplings: xtalk-couplings-top xtalk-couplings-tile

xtalk-couplings-top xtalk-couplings-tile: xtalk-couplings-%:
	@mkdir -p $(XTALK_OUT)
	python3 scripts/xtalk_couplings.py $(scu_$*_FINAL)/6_final.spef --count 20 --match '$(xtalk_buses_$*)' \
	    > $(XTALK_OUT)/couplings_$*.txt
	@cat $(XTALK_OUT)/couplings_$*.txt
