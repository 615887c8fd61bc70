# Hand-off to chip integration
#
#   make handoff         views of both finished levels, in build/handoff/scu_tile and build/handoff/scu_top
#   make handoff-cases   the view check on bad views, which must fail
#
# The finished layouts are read as they stand in the build folder and never
# remade from here. The tile goes first, since the top's models and drop
# read the tile's. Sessions and their logs stay in build/handoff/work.

HANDOFF_OUT    := $(BUILD)/handoff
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

.PHONY: handoff handoff-cases $(addprefix handoff-,$(HANDOFF_LEVELS))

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
	@grep -v '^set_driving_cell' constraints/$*_func.sdc > $(HANDOFF_WORK)/$*/views.sdc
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
	    SDC=constraints/$*_$(mode).sdc OUT=$(HANDOFF_OUT)/$*/$*_$(mode).sdc \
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
# lead over the netlist. A group timed in one view and not the other fails.
HANDOFF_PORTS := $(HANDOFF_OUT)/scu_top/port_timing.txt
handoff_PORT_LIBS_slow := $(SLOW_LIBS)
handoff_PORT_LIBS_fast := $(scu_top_FAST_LIBS)

.PHONY: handoff-port-timing
handoff-port-timing:
	@[ -s $(HANDOFF_OUT)/scu_top/scu_top_slow.lib ] || { echo "handoff: the top's views are missing"; exit 1; }
	@$(foreach corner,slow fast,$(foreach view,model netlist, \
	    VIEW=$(view) CORNER=$(corner) OUT=$(HANDOFF_WORK)/scu_top/ports_$(view)_$(corner).txt \
	    LIBS="$(handoff_PORT_LIBS_$(corner)) $(if $(filter netlist,$(view)),$(HANDOFF_OUT)/scu_tile/scu_tile_$(corner).lib)" \
	    MODEL=$(HANDOFF_OUT)/scu_top/scu_top_$(corner).lib NETLIST=$(HANDOFF_OUT)/scu_top/scu_top.v \
	    SPEF=$(HANDOFF_OUT)/scu_top/scu_top.spef SDC=constraints/scu_top_func.sdc \
	    $(LAYOUT_SHELL) scripts/port_timing.tcl > $(HANDOFF_WORK)/scu_top/ports_$(view)_$(corner).log 2>&1 \
	    || $(call handoff_fail,the $(view) port timing at $(corner),$(HANDOFF_WORK)/scu_top/ports_$(view)_$(corner).log);))
	@{ echo "# Port timing of scu_top in functional mode, worst slack in ps of each port group"; \
	   printf '%-8s %-12s %-6s %9s %9s %9s  %s\n' corner group check model netlist lead 'worst port of the netlist'; \
	   for corner in slow fast; do \
	       awk 'FNR == NR { model[$$2 " " $$3 " " $$4] = $$5; next } \
	            { key = $$2 " " $$3 " " $$4; lead = "-"; \
	              if (model[key] != "-" && $$5 != "-") lead = sprintf("%.1f", model[key] - $$5); \
	              else if (model[key] != $$5) lead = "MISMATCH"; \
	              printf "%-8s %-12s %-6s %9s %9s %9s  %s\n", $$2, $$3, $$4, model[key], $$5, lead, $$6 }' \
	           $(HANDOFF_WORK)/scu_top/ports_model_$$corner.txt $(HANDOFF_WORK)/scu_top/ports_netlist_$$corner.txt; \
	   done; } > $(HANDOFF_PORTS)
	@cat $(HANDOFF_PORTS)
	@! grep -q MISMATCH $(HANDOFF_PORTS) || { echo "handoff: a port group is timed in one view only"; exit 1; }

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
