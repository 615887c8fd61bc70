# Hand-off to chip integration
#
#   make handoff              views of both finished levels, in build/handoff/scu_tile and build/handoff/scu_top
#   make handoff-cases        the view check on bad views, which must fail, then the port cases
#   make handoff-port-cases   the bound on the top's port timing with bad models, which must fail
#
# The finished layouts are read as they stand in the build folder and never
# remade from here. The tile goes first, since the top's models and drop
# read the tile's. Sessions and their logs stay in build/handoff/work.

HANDOFF_OUT    := $(BUILD)/handoff$(G)
HANDOFF_WORK   := $(HANDOFF_OUT)/work
HANDOFF_LEVELS := scu_tile scu_top
HANDOFF_MODES  := func shift

# Timing libraries of each level's views at each corner
handoff_LIBS_scu_tile_slow    := $(scu_tile_LIBS_slow)
handoff_LIBS_scu_tile_typical := $(scu_tile_LIBS_typical)
handoff_LIBS_scu_tile_fast    := $(scu_tile_LIBS_fast)
handoff_LIBS_scu_top_slow     := $(SLOW_LIBS) $(HANDOFF_OUT)/scu_tile/scu_tile_slow.lib
handoff_LIBS_scu_top_typical  := $(scu_top_TYP_LIBS) $(HANDOFF_OUT)/scu_tile/scu_tile_typical.lib
handoff_LIBS_scu_top_fast     := $(scu_top_FAST_LIBS) $(HANDOFF_OUT)/scu_tile/scu_tile_fast.lib

# Feed points of the drop analysis, none for the tile's own supply pins
handoff_SOURCES_scu_tile :=
handoff_SOURCES_scu_top  := flow/scu_top/bumps.toml
handoff_GDS_BLOCKS_scu_tile :=
handoff_GDS_BLOCKS_scu_top  := scu_tile:8

.PHONY: handoff handoff-cases handoff-port-cases $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-scu_tile && $(MAKE) --no-print-directory handoff-scu_top \
	    && $(MAKE) --no-print-directory handoff-port-timing || exit 1; \
	for level in $(HANDOFF_LEVELS); do \
	    (cd $(HANDOFF_OUT)/$$level && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST); \
	    (cd $(HANDOFF_OUT)/$$level && find . -type f | sort | xargs ls -l \
	        | awk -v level=$$level '{ printf "handoff: %-8s %12d  %s\n", level, $$5, $$9 }'); \
	done; \
	echo "handoff: both levels in $(HANDOFF_OUT), $$(( $$(date +%s) - start )) s"

# Stop a level's recipe with the log that tells why
handoff_fail = { echo "handoff: $(1) failed, see $(2)"; tail -n 5 $(2); exit 1; }

# One level
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(IR_ACTIVITY)/scu_top.txt
	@echo "handoff: $* from $($*_FINAL)"
	@for view in odb def v spef gds; do \
	    [ -s $($*_FINAL)/6_final.$$view ] || { echo "handoff: $($*_FINAL)/6_final.$$view is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_OUT)/$* $(HANDOFF_WORK)/$*
	@mkdir -p $(HANDOFF_OUT)/$*/ir $(HANDOFF_WORK)/$*

	@echo "handoff: $* GDS, netlist and parasitics"
	@cp $($*_FINAL)/6_final.gds $(HANDOFF_OUT)/$*/$*.gds
	@cp $($*_FINAL)/6_final.v $(HANDOFF_OUT)/$*/$*.v
	@cp $($*_FINAL)/6_final.spef $(HANDOFF_OUT)/$*/$*.spef
	@klayout -b -r scripts/check_gds.py -rd gds=$(HANDOFF_OUT)/$*/$*.gds -rd top=$* \
	    -rd blocks=$(handoff_GDS_BLOCKS_$*) -rd abstract=fakeram_256x128 \
	    > $(HANDOFF_WORK)/$*/gds.log 2>&1 || $(call handoff_fail,the GDS check,$(HANDOFF_WORK)/$*/gds.log)
	@grep '  pass\|  note\|  FAIL' $(HANDOFF_WORK)/$*/gds.log

	@echo "handoff: $* pin order"
	@{ echo "# $* pins, copied from flow/$*/pins.tsv"; grep -v '^#' flow/$*/pins.tsv; } \
	    > $(HANDOFF_OUT)/$*/pins.tsv
	@python3 scripts/check_floorplan.py $($*_FINAL)/6_final.def flow/$* --pins-only \
	    --pins $(HANDOFF_OUT)/$*/pins.tsv > $(HANDOFF_WORK)/$*/pins.log 2>&1 \
	    || $(call handoff_fail,the pin check,$(HANDOFF_WORK)/$*/pins.log)

	@echo "handoff: $* abstract and models, one session for each corner"
	@$(call views_sdc,$*) > $(HANDOFF_WORK)/$*/views.sdc
	@grep '^set_driving_cell' constraints/$*_func.sdc > $(HANDOFF_WORK)/$*/drivers.sdc || true
	@$(foreach corner,slow typical fast, \
	    VIEWS=$(HANDOFF_OUT)/$* WORK=$(HANDOFF_WORK)/$* DB=$($*_FINAL)/6_final.odb SPEF=$($*_FINAL)/6_final.spef \
	    SDC=$(HANDOFF_WORK)/$*/views.sdc DRIVERS=$(HANDOFF_WORK)/$*/drivers.sdc \
	    CORNER=$(corner) LIBS="$(handoff_LIBS_$*_$(corner))" \
	    $(LAYOUT_SHELL) flow/$*/views.tcl > $(HANDOFF_WORK)/$*/views_$(corner).log 2>&1 \
	    || $(call handoff_fail,the $(corner) views,$(HANDOFF_WORK)/$*/views_$(corner).log);)
	@grep -h '^Tile\|^Top' $(HANDOFF_WORK)/$*/views_*.log

	@echo "handoff: $* constraints of each mode"
	@$(foreach mode,$(HANDOFF_MODES), \
	    LIBS="$(handoff_LIBS_$*_slow)" DB=$($*_FINAL)/6_final.odb SPEF=$($*_FINAL)/6_final.spef \
	    SDC=constraints/$*$(G)_$(mode).sdc OUT=$(HANDOFF_OUT)/$*/$*_$(mode).sdc \
	    $(LAYOUT_SHELL) scripts/write_mode_sdc.tcl > $(HANDOFF_WORK)/$*/sdc_$(mode).log 2>&1 \
	    || $(call handoff_fail,the $(mode) constraints,$(HANDOFF_WORK)/$*/sdc_$(mode).log);)

# A drop over the level's share still gives its maps, and is shown. A session
# that ends without its verdict fails the level.
	@echo "handoff: $* drop of each mode"
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES), \
	    $(call static_ir_session,$*,$(HANDOFF_WORK)/$*/ir_$(mode),$(handoff_SOURCES_$*),$(mode),$(if \
	        $(filter scu_top,$*),$(HANDOFF_WORK)/scu_tile/ir_$(mode)/power_map.txt)) \
	        > $(HANDOFF_WORK)/$*/ir_$(mode).log 2>&1; \
	    grep -h '^Power\|^Load\|^PASS\|^FAIL' $(HANDOFF_WORK)/$*/ir_$(mode).log; \
	    grep -q '^[A-Za-z]* drop of $*: \(PASS\|FAIL\)$$' $(HANDOFF_WORK)/$*/ir_$(mode).log || failed=1; \
	    if grep -q '^[A-Za-z]* drop of $*: FAIL$$' $(HANDOFF_WORK)/$*/ir_$(mode).log; then \
	        echo "handoff: the $(mode) drop of $* is over its share of the limit"; \
	    fi; \
	    $(call ir_maps,$*,$(HANDOFF_WORK)/$*/ir_$(mode),$(mode),$(HANDOFF_OUT)/$*/ir) > /dev/null;) \
	[ $$failed -eq 0 ] || { echo "handoff: the drop of $* gave no verdict, see $(HANDOFF_WORK)/$*/ir_*.log"; exit 1; }

	@echo "handoff: $* check of every view"
	@python3 scripts/check_handoff.py $(HANDOFF_OUT)/$* $* > $(HANDOFF_WORK)/$*/check.log 2>&1 \
	    || { grep '  FAIL' $(HANDOFF_WORK)/$*/check.log; echo "handoff: $* failed its check"; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/$*/check.log

# Port timing of the top from its own model and from its netlist
# Each view is timed at SS and at FF in a session of its own, the netlist
# with its extraction and the tile's models of that corner. The table gives
# each port group's worst setup and hold slack in both views and the model's
# lead over the netlist. A group timed in one view and not the other fails,
# and so does a group whose model leads by more than HANDOFF_LEAD ps, as an
# optimistic model hides misses from the chip.
HANDOFF_PORTS := $(HANDOFF_OUT)/scu_top/port_timing.txt
HANDOFF_LEAD  := 2.0
handoff_PORT_LIBS_slow := $(SLOW_LIBS)
handoff_PORT_LIBS_fast := $(scu_top_FAST_LIBS)

# One view of the top at one corner
# $(1) model or netlist, $(2) corner, $(3) model, $(4) output file
handoff_port_session = VIEW=$(1) CORNER=$(2) OUT=$(4) \
    LIBS="$(handoff_PORT_LIBS_$(2)) $(if $(filter netlist,$(1)),$(HANDOFF_OUT)/scu_tile/scu_tile_$(2).lib)" \
    MODEL=$(3) NETLIST=$(HANDOFF_OUT)/scu_top/scu_top.v \
    SPEF=$(HANDOFF_OUT)/scu_top/scu_top.spef SDC=constraints/scu_top$(G)_func.sdc \
    $(LAYOUT_SHELL) scripts/port_timing.tcl > $(basename $(4)).log 2>&1

# Table of both views' slacks
# $(1) model files and $(2) netlist files, each without _CORNER.txt,
# $(3) corners, $(4) table
handoff_port_table = \
	{ echo "\# Port timing of scu_top in functional mode, worst slack in ps of each port group"; \
	  printf '%-8s %-12s %-6s %9s %9s %9s  %s\n' corner group check model netlist lead 'worst port of the netlist'; \
	  for corner in $(3); do \
	      awk 'FNR == NR { model[$$2 " " $$3 " " $$4] = $$5; next } \
	           { key = $$2 " " $$3 " " $$4; lead = "-"; \
	             if (model[key] != "-" && $$5 != "-") lead = sprintf("%.1f", model[key] - $$5); \
	             else if (model[key] != $$5) lead = "MISMATCH"; \
	             printf "%-8s %-12s %-6s %9s %9s %9s  %s\n", $$2, $$3, $$4, model[key], $$5, lead, $$6 }' \
	          $(1)_$$corner.txt $(2)_$$corner.txt; \
	  done; } > $(4)

# Name each group of the table whose model leads by more than the bound
handoff_port_bound = awk -v bound=$(HANDOFF_LEAD) \
    '/^\#/ || $$1 == "corner" || $$6 !~ /^-?[0-9.]+$$/ { next } \
     $$6 + 0 > bound { printf "handoff: the model is %s ps optimistic on %s %s at %s, over the bound of %s ps\n", \
                       $$6, $$2, $$3, $$1, bound; over = 1 } \
     END { exit over }' $(1)

.PHONY: handoff-port-timing
handoff-port-timing:
	@[ -s $(HANDOFF_OUT)/scu_top/scu_top_slow.lib ] || { echo "handoff: the top's views are missing"; exit 1; }
	@$(foreach corner,slow fast,$(foreach view,model netlist, \
	    $(call handoff_port_session,$(view),$(corner),$(HANDOFF_OUT)/scu_top/scu_top_$(corner).lib,$(HANDOFF_WORK)/scu_top/ports_$(view)_$(corner).txt) \
	    || $(call handoff_fail,the $(view) port timing at $(corner),$(HANDOFF_WORK)/scu_top/ports_$(view)_$(corner).log);))
	@$(call handoff_port_table,$(HANDOFF_WORK)/scu_top/ports_model,$(HANDOFF_WORK)/scu_top/ports_netlist,slow fast,$(HANDOFF_PORTS))
	@cat $(HANDOFF_PORTS)
	@! grep -q MISMATCH $(HANDOFF_PORTS) || { echo "handoff: a port group is timed in one view only"; exit 1; }
	@$(call handoff_port_bound,$(HANDOFF_PORTS)) || { echo "handoff: the top's model is optimistic, see $(HANDOFF_PORTS)"; exit 1; }
	@echo "handoff: no port group of the top's model leads its netlist by more than $(HANDOFF_LEAD) ps"

# Cases
# Each case is a sed script for one view of a copy of the tile's hand-off
# folder, named on a "# view:" line, or for the GDS check a list of its
# settings (.env). Each names on an "# expect:" line the failure that it
# must cause.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-cases:
	@[ -s $(HANDOFF_OUT)/scu_tile/MANIFEST ] || { echo "$(HANDOFF_OUT)/scu_tile is not finished: make handoff"; exit 1; }
	@[ -n "$(wildcard tests/cases/handoff_*.sed)" ] || { echo "no case files"; exit 1; }
	@python3 scripts/check_handoff.py $(HANDOFF_OUT)/scu_tile scu_tile > /dev/null \
	    || { echo "the check fails without a case"; exit 1; }
	@for case in $(wildcard tests/cases/handoff_*.sed); do \
	    view=$$(sed -n 's/^# view: //p' $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$view" ] && [ -n "$$expect" ] || { echo "$$case: no view or expected failure is named"; exit 1; }; \
	    copy=$(HANDOFF_CASES)/$$(basename $$case .sed); \
	    rm -rf $$copy; mkdir -p $$copy; \
	    for file in $(HANDOFF_OUT)/scu_tile/*; do ln -s "$$(readlink -f $$file)" $$copy/; done; \
	    rm $$copy/$$view; \
	    sed -f $$case $(HANDOFF_OUT)/scu_tile/$$view > $$copy/$$view; \
	    if cmp -s $(HANDOFF_OUT)/scu_tile/$$view $$copy/$$view; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    if python3 scripts/check_handoff.py $$copy scu_tile > $$copy.log 2>&1; then \
	        echo "$$case: the check passed a bad view"; exit 1; \
	    fi; \
	    if ! grep '  FAIL' $$copy.log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; grep '  FAIL' $$copy.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '  FAIL' $$copy.log | grep -F "$$expect" | head -n 3; \
	done
	@[ -n "$(wildcard tests/cases/handoff_gds_*.env)" ] || { echo "no GDS case files"; exit 1; }
	@for case in $(wildcard tests/cases/handoff_gds_*.env); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    level=$$(sed -n 's/^level=//p' $$case); \
	    [ -n "$$expect" ] && [ -n "$$level" ] || { echo "$$case: no level or expected failure is named"; exit 1; }; \
	    log=$(HANDOFF_CASES)/$$(basename $$case .env).log; \
	    if klayout -b -r scripts/check_gds.py -rd gds=$(HANDOFF_OUT)/$$level/$$level.gds -rd top=$$level \
	        -rd blocks=$$(sed -n 's/^blocks=//p' $$case) -rd abstract=$$(sed -n 's/^abstract=//p' $$case) \
	        > $$log 2>&1; then \
	        echo "$$case: the check passed a bad GDS"; exit 1; \
	    fi; \
	    if ! grep '  FAIL' $$log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; tail -n 3 $$log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '  FAIL' $$log | head -n 3; \
	done
	@$(MAKE) --no-print-directory handoff-port-cases

# Port timing cases
# Each names a model of the top in its work folder (model=) and its corner
# (corner=). The model is timed in the shell and tabulated against the
# netlist's slacks of the last make handoff, and the bound must fail on the
# group named on its "# expect:" line.
handoff_port_case = \
	copy=$(HANDOFF_CASES)/$(basename $(notdir $(1))); expect="$(shell sed -n 's/^\# expect: //p' $(1))"; \
	[ -n "$$expect" ] && [ -n "$(2)" ] && [ -f "$(3)" ] \
	    || { echo "$(1): no corner, model or expected failure is named"; exit 1; }; \
	rm -rf $$copy; mkdir -p $$copy; \
	echo "$(1): timing $(notdir $(3)) at $(2)"; \
	$(call handoff_port_session,model,$(2),$(3),$$copy/ports_model_$(2).txt) \
	    || { echo "$(1): the model's session failed, see $$copy/ports_model_$(2).log"; exit 1; }; \
	$(call handoff_port_table,$$copy/ports_model,$(HANDOFF_WORK)/scu_top/ports_netlist,$(2),$$copy/port_timing.txt); \
	if $(call handoff_port_bound,$$copy/port_timing.txt) > $$copy.log; then \
	    echo "$(1): the bound passed a bad model"; exit 1; \
	fi; \
	if ! grep -qF "$$expect" $$copy.log; then \
	    echo "$(1): the bound failed, but not on '$$expect'"; cat $$copy.log; exit 1; \
	fi; \
	echo "$(1): rejected"; cat $$copy.log

handoff-port-cases:
	@[ -s $(HANDOFF_OUT)/scu_top/MANIFEST ] || { echo "$(HANDOFF_OUT)/scu_top is not finished: make handoff"; exit 1; }
	@[ -n "$(wildcard tests/cases/handoff_ports_*.env)" ] || { echo "no port timing case files"; exit 1; }
	@$(call handoff_port_bound,$(HANDOFF_PORTS)) > /dev/null || { echo "the bound fails without a case"; exit 1; }
	@$(foreach case,$(wildcard tests/cases/handoff_ports_*.env), \
	    $(call handoff_port_case,$(case),$(shell sed -n 's/^corner=//p' $(case)),$(HANDOFF_WORK)/scu_top/$(shell sed -n 's/^model=//p' $(case)));)
