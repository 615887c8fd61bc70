# Namchilo-SCU build
#
#   make scu_tile-place          synthesis, floorplan and placement of the tile
#   make scu_tile-place-timing   slack of the placed tile at SS, func and shift
#   make scu_tile-place-image    picture of the placed tile
#   make check-floorplan         the placed tile against the floorplan targets
#   make check-floorplan-cases   the same check on bad floorplans, which must fail
#   make scu_tile-final          clock tree, routing, fill and GDS of the tile
#   make scu_tile-eco            crosstalk ECO of the routed tile, whose result every later step reads
#   make scu_tile-grt            global routes of the tile's clock tree stage, to judge before routing
#   make scu_tile-STAGE-figures  slack, clocks and area of the tile at cts, grt, route or final
#   make scu_tile-route-image    picture of the routed tile
#   make scu_tile-views          abstract and timing models of the finished tile for the top
#   make LEVEL-units             cells and registers of each unit, from a synthesis that keeps the modules
#
# Stages are synth, floorplan, place, cts, route and final, each with a
# target LEVEL-STAGE. A stage, and each view, model, DEF or netlist made
# from the stages, is redone only when the content of what it reads has
# changed, and the database of every stage stays in build/.

THREADS ?= 4
BUILD   := build

# Speed grade
# GRADE=1g6 selects the 1.6 GHz grade on every target. Its constraints,
# sign-off configurations and build folders carry the suffix _1g6, and its
# constraints set the core period before reading the released grade's.
GRADE ?= 1g5
ifeq ($(filter $(GRADE),1g5 1g6),)
$(error GRADE must be 1g5 or 1g6)
endif
G := $(if $(filter 1g6,$(GRADE)),_1g6)
grade_period = $(shell sed -n '/name = \["clk"\]/,/period_ns/s/^period_ns *= *//p' signoff/scu_top$(1).limits.toml)
CORE_PERIOD_NS := $(call grade_period,$(G))
ifeq ($(CORE_PERIOD_NS),)
$(error signoff/scu_top$(G).limits.toml gives no period for clk)
endif
export GRADE
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/common/asap7.mk

LEVELS := scu_tile
STAGES := synth floorplan place cts route final

RTL := $(sort $(wildcard rtl/*.sv))

# Tile inputs
scu_tile_SYNTH_SDC := constraints/scu_tile$(G)_flow.sdc
scu_tile_SDC       := constraints/scu_tile$(G)_flow.sdc constraints/scu_tile$(G)_func.sdc
scu_tile_MODES     := func shift

.PHONY: all clean check-floorplan check-floorplan-cases FORCE
all: $(foreach level,$(LEVELS),$(level)-place)

# Functional constraints of a level without their driving cells
# $(1) level. A grade's file sets the core clock and reads the released
# grade's, so the lines of both are taken.
views_sdc = { $(if $(G),grep -v '^source' constraints/$(1)$(G)_func.sdc;) grep -v '^set_driving_cell' constraints/$(1)_func.sdc; }

# Content sums
# A stage, or any other slow product, depends on a sum file of all that it
# reads. The sum's rule always runs, waits for the build products named as
# its prerequisites, and rewrites the file only when that content changes,
# so make redoes the product exactly when one of its inputs has changed.
#
# A stage added after another, such as an ECO, sums the stage before it by
# its sum file, together with its own scripts. Whatever reads a stage's
# results sums those files, so it follows the stage however it was redone.
#
# A first sum takes the date of its newest prerequisite, so a product that
# is already newer than those is kept, as in a build folder copied from
# another clone.
#
# A grade's constraints read the released grade's, so a sum that names the
# first counts the second too.
grade_bases = $(if $(G),$(subst $(G)_,_,$(filter constraints/%$(G)_flow.sdc constraints/%$(G)_func.sdc \
    constraints/%$(G)_shift.sdc,$(1))))
define write_sum
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(1) $(call grade_bases,$(1)) < /dev/null; echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; \
	elif [ -f $@ ]; then mv $$new $@; echo "$@: inputs changed"; \
	else \
	    touch -d @0 $$new; \
	    for prior in $(filter-out FORCE,$^); do [ $$prior -ot $$new ] || touch -r $$prior $$new; done; \
	    mv $$new $@; echo "$@: first sum"; \
	fi
endef

# Rules of one level
# $(1) is the level. Its flow settings are flow/LEVEL/config.mk, which
# includes one settings file for each stage; hooks are named after their stage.
define level_rules
$(1)_RESULTS := $(BUILD)/$(1)$(G)/results/asap7/$(1)/base
$(1)_FLOW     = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD)/$(1)$(G) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" GRADE_SUFFIX=$(G)

# Synthesis
# A level may add libraries and LEFs (LEVEL_EXTRA_LIBS, LEVEL_EXTRA_LEFS) and
# name modules that stay boxes (LEVEL_BLACKBOXES), such as a hardened block.
$(BUILD)/$(1)$(G)/synth.sum: FORCE
	$$(call write_sum,$(RTL) $($(1)_SDC) $($(1)_EXTRA_LIBS) $($(1)_EXTRA_LEFS) \
	    tools/synth.tcl flow/common/asap7.mk,$(SYNTH_EFFORT) $($(1)_BLACKBOXES))

$(BUILD)/$(1)$(G)/synth.done: $(BUILD)/$(1)$(G)/synth.sum
	@mkdir -p $(BUILD)/$(1)$(G)/synth $$($(1)_RESULTS)
	DESIGN_NAME=$(1) RTL_FILES="$(RTL)" SYNTH_SDC=$($(1)_SYNTH_SDC) SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_LIB_FILES="$(SLOW_LIBS) $($(1)_EXTRA_LIBS)" SYNTH_LEF_FILES="$(KIT_LEFS) $($(1)_EXTRA_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TIEHI="$(TIE_HIGH)" SYNTH_TIELO="$(TIE_LOW)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_NETLIST=$(BUILD)/$(1)$(G)/synth/$(1).v \
	SYNTH_REPORTS=$(BUILD)/$(1)$(G)/synth THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(BUILD)/$(1)$(G)/synth/synth.log 2>&1
	cp $(BUILD)/$(1)$(G)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$($(1)_SYNTH_SDC)" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth
	touch $$@

# Floorplan, with pins, macros, taps, power grid and the scan swap
$(BUILD)/$(1)$(G)/floorplan.sum: $(BUILD)/$(1)$(G)/synth.done FORCE
	$$(call write_sum,$(BUILD)/$(1)$(G)/synth/$(1).v $($(1)_SDC) $($(1)_EXTRA_LIBS) flow/common/asap7.mk \
	    flow/$(1)/config.mk flow/$(1)/floorplan.mk \
	    $(wildcard flow/$(1)/floorplan_*.tcl flow/common/floorplan_*.tcl flow/$(1)/pins.tsv))

$(BUILD)/$(1)$(G)/floorplan.done: $(BUILD)/$(1)$(G)/floorplan.sum
	$$($(1)_FLOW) do-floorplan
	touch $$@

# Later stages
$(call later_stage,$(1),place,floorplan)
$(call later_stage,$(1),cts,place)
$(call later_stage,$(1),route,cts)
$(call later_stage,$(1),final,route)

# Targets by name
$(foreach stage,$(STAGES),$(eval $(1)-$(stage): $(BUILD)/$(1)$(G)/$(stage).done))
.PHONY: $(foreach stage,$(STAGES),$(1)-$(stage))
endef

# $(1) level, $(2) stage, $(3) the stage before it
define later_stage
$(BUILD)/$(1)$(G)/$(2).sum: $(BUILD)/$(1)$(G)/$(3).done FORCE
	$$(call write_sum,$(BUILD)/$(1)$(G)/$(3).sum flow/$(1)/$(2).mk \
	    $(wildcard flow/$(1)/$(2)_*.tcl flow/common/$(2)_*.tcl) $($(1)_$(2)_INPUTS))

$(BUILD)/$(1)$(G)/$(2).done: $(BUILD)/$(1)$(G)/$(2).sum
	$$($(1)_FLOW) do-$(if $(filter final,$(2)),finish do-gds,$(2))
	touch $$@

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Layout of a stage as DEF
# $(1) level, $(2) saved database, $(3) stage
define stage_def
$(BUILD)/$(1)$(G)/$(2).def.sum: $(BUILD)/$(1)$(G)/$(3).done FORCE
	$$(call write_sum,$$($(1)_RESULTS)/$(2).odb flow/common/write_def.tcl)

$$($(1)_RESULTS)/$(2).def: $(BUILD)/$(1)$(G)/$(2).def.sum
	DB=$$($(1)_RESULTS)/$(2).odb DEF=$$@ $$(LAYOUT_SHELL) flow/common/write_def.tcl
endef

# Placed tile: DEF, slack and picture
scu_tile_PLACED := $(scu_tile_RESULTS)/3_place
.PHONY: scu_tile-place-timing scu_tile-place-image

$(eval $(call stage_def,scu_tile,3_place,place))

scu_tile-place-timing: $(BUILD)/scu_tile$(G)/place.done
	@for mode in $(scu_tile_MODES); do \
	    DB=$(scu_tile_PLACED).odb SDC=constraints/scu_tile$(G)_$$mode.sdc LIBS="$(SLOW_LIBS)" \
	    $(LAYOUT_SHELL) flow/common/report_timing.tcl > $(BUILD)/scu_tile$(G)/place_timing_$$mode.txt 2>&1; \
	    echo "$$mode:"; grep '^wns\|^tns\|^flavour' $(BUILD)/scu_tile$(G)/place_timing_$$mode.txt || true; \
	done

scu_tile-place-image: $(scu_tile_PLACED).def
	DEF=$< LEFS="$(KIT_LEFS)" PNG=$(CURDIR)/doc/images/scu_tile$(G)_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash flow/common/save_image.tcl
	magick doc/images/scu_tile$(G)_place.png -colors 16 doc/images/scu_tile$(G)_place.png

# The top's floorplan is held to its pin file alone
check-floorplan: $(scu_tile_PLACED).def $(BUILD)/scu_top$(G)/results/asap7/scu_top/base/3_place.def
	python3 scripts/check_floorplan.py $< flow/scu_tile $(KIT_LEFS)
	python3 scripts/check_floorplan.py $(word 2,$^) flow/scu_top --pins-only

# Each case edits a copy of the placed tile into a bad floorplan, which the
# check must reject, on the failure that its "# expect:" line names if it
# has one
check-floorplan-cases: $(scu_tile_PLACED).def
	@for case in tests/cases/check_floorplan_*.sed; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    sed -f $$case $< > $(BUILD)/scu_tile$(G)/case.def; \
	    if cmp -s $< $(BUILD)/scu_tile$(G)/case.def; then \
	        echo "$$case: the case changes nothing"; exit 1; \
	    fi; \
	    if python3 scripts/check_floorplan.py $(BUILD)/scu_tile$(G)/case.def flow/scu_tile $(KIT_LEFS) \
	        > $(BUILD)/scu_tile$(G)/case.log; then \
	        echo "$$case: the check passed a bad floorplan"; exit 1; \
	    fi; \
	    if [ -n "$$expect" ] && ! grep '  FAIL' $(BUILD)/scu_tile$(G)/case.log | grep -qF "$$expect"; then \
	        echo "$$case: the check failed, but not on '$$expect'"; grep '  FAIL' $(BUILD)/scu_tile$(G)/case.log; exit 1; \
	    fi; \
	    echo "$$case: rejected"; grep '  FAIL' $(BUILD)/scu_tile$(G)/case.log; \
	done

# Corners of the tile's figures and views
scu_tile_CORNERS      := slow typical fast
scu_tile_LIBS_slow    := $(SLOW_LIBS)
scu_tile_LIBS_typical := $(call kit_libs,TT) $(SRAM_LIB)
scu_tile_LIBS_fast    := $(call kit_libs,FF) $(SRAM_LIB)

# Global routes of the tile, ahead of detailed routing
.PHONY: scu_tile-grt
scu_tile-grt: $(scu_tile_RESULTS)/5_1_grt.odb

$(BUILD)/scu_tile$(G)/grt.sum: $(BUILD)/scu_tile$(G)/cts.done FORCE
	$(call write_sum,$(scu_tile_RESULTS)/4_cts.odb flow/scu_tile/route.mk $(wildcard flow/scu_tile/route_*.tcl))

$(scu_tile_RESULTS)/5_1_grt.odb: $(BUILD)/scu_tile$(G)/grt.sum
	$(scu_tile_FLOW) do-5_1_grt

# Stage figures
# Each mode is timed at each corner in a session of its own: the clock tree
# by placement estimates, global routes by their own estimates, routed
# stages by extraction. Overflow, router violations and antennas come from
# the stage's logs.
scu_tile_FIGURES_DB_cts   := 4_cts
scu_tile_FIGURES_DB_grt   := 5_1_grt
scu_tile_FIGURES_DB_route := 5_route
scu_tile_FIGURES_DB_final := 6_final
scu_tile_PARASITICS_cts   := placement
scu_tile_PARASITICS_grt   := global
scu_tile_PARASITICS_route := extract
scu_tile_PARASITICS_final := extract
scu_tile_LOGS    := $(BUILD)/scu_tile$(G)/logs/asap7/scu_tile/base
scu_tile_REPORTS := $(BUILD)/scu_tile$(G)/reports/asap7/scu_tile/base

scu_tile_FIGURES := $(foreach stage,cts grt route final,scu_tile-$(stage)-figures)
.PHONY: $(scu_tile_FIGURES)
scu_tile-cts-figures: $(BUILD)/scu_tile$(G)/cts.done
scu_tile-grt-figures: $(scu_tile_RESULTS)/5_1_grt.odb
scu_tile-route-figures: $(BUILD)/scu_tile$(G)/route.done
scu_tile-final-figures: $(BUILD)/scu_tile$(G)/final.done
$(scu_tile_FIGURES): scu_tile-%-figures:
	@mkdir -p $(BUILD)/scu_tile$(G)/figures_$*
	@$(foreach mode,$(scu_tile_MODES),$(foreach corner,$(scu_tile_CORNERS), \
	    DB=$(scu_tile_RESULTS)/$(scu_tile_FIGURES_DB_$*).odb SDC=constraints/scu_tile$(G)_$(mode).sdc \
	    LIBS="$(scu_tile_LIBS_$(corner))" MODE=$(mode) CORNER=$(corner) PARASITICS=$(scu_tile_PARASITICS_$*) \
	    $(LAYOUT_SHELL) flow/common/report_stage.tcl > $(BUILD)/scu_tile$(G)/figures_$*/$(mode)_$(corner).txt 2>&1 \
	    || { echo "$(BUILD)/scu_tile$(G)/figures_$*/$(mode)_$(corner).txt: failed"; exit 1; };))
	@{ grep -h '^setup\|^hold ' $(BUILD)/scu_tile$(G)/figures_$*/*.txt; \
	   grep -h '^clock\|^macros\|^slew' $(BUILD)/scu_tile$(G)/figures_$*/*.txt; \
	   grep -h '^cells\|^holdbuf' $(BUILD)/scu_tile$(G)/figures_$*/func_slow.txt; \
	   grep -h 'GRT-9038\|GRT-9010\|GRT-0752' $(scu_tile_LOGS)/5_1_grt.log 2>/dev/null | tail -3; \
	   grep -h 'Number of violations\|violations are left' $(scu_tile_LOGS)/5_2_route.log 2>/dev/null | tail -1; \
	   grep -h 'net violations\|pin violations' $(scu_tile_REPORTS)/drt_antennas.log $(scu_tile_LOGS)/5_2_route.log \
	       2>/dev/null | tail -2; \
	} | tee $(BUILD)/scu_tile$(G)/figures_$*.txt

# Crosstalk ECO of the routed tile
# Two rounds on the finished tile time the crosstalk bound beside the
# normal scenes, speed up the cells on paths that miss it, space out its
# long nets and route what changed. The stock flow's final report and GDS
# merge then run on the result as a flow variant of its own, which every
# later step reads.
scu_tile_ECO := $(BUILD)/scu_tile$(G)/results/asap7/scu_tile/eco
scu_tile_UTIL_LIMIT := 64
.PHONY: scu_tile-eco
scu_tile-eco: $(BUILD)/scu_tile$(G)/eco.done

$(BUILD)/scu_tile$(G)/eco.sum: $(BUILD)/scu_tile$(G)/final.done FORCE
	$(call write_sum,$(BUILD)/scu_tile$(G)/final.sum flow/scu_tile/eco.tcl constraints/scu_tile$(G)_func.sdc \
	    constraints/scu_tile$(G)_shift.sdc,$(scu_tile_UTIL_LIMIT))

$(BUILD)/scu_tile$(G)/eco.done: $(BUILD)/scu_tile$(G)/eco.sum
	@mkdir -p $(scu_tile_ECO) $(BUILD)/scu_tile$(G)/logs/asap7/scu_tile/eco
	cp $(scu_tile_RESULTS)/5_route.sdc $(scu_tile_RESULTS)/6_1_fill.sdc $(scu_tile_ECO)/
	$(foreach round,1 2, \
	    ECO_ROUND=$(round) ECO_DB=$(if $(filter 1,$(round)),$(scu_tile_RESULTS)/6_final.odb,$(scu_tile_ECO)/6_0_eco1.odb) \
	    ECO_OUT=$(scu_tile_ECO)/$(if $(filter 1,$(round)),6_0_eco1.odb,6_1_fill.odb) ECO_RESULTS=$(scu_tile_ECO) \
	    ECO_SLOW_LIBS="$(scu_tile_LIBS_slow)" ECO_FAST_LIBS="$(scu_tile_LIBS_fast)" \
	    ECO_FUNC_SDC=constraints/scu_tile$(G)_func.sdc ECO_SHIFT_SDC=constraints/scu_tile$(G)_shift.sdc \
	    ECO_UTIL_LIMIT=$(scu_tile_UTIL_LIMIT) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	    $(LAYOUT_SHELL) flow/scu_tile/eco.tcl > $(BUILD)/scu_tile$(G)/logs/asap7/scu_tile/eco/6_0_eco$(round).log 2>&1 \
	    || { tail -n 20 $(BUILD)/scu_tile$(G)/logs/asap7/scu_tile/eco/6_0_eco$(round).log; exit 1; };)
	@grep -h '^ECO' $(BUILD)/scu_tile$(G)/logs/asap7/scu_tile/eco/6_0_eco[12].log
	$(scu_tile_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	touch $@

# Routed tile: picture
scu_tile_ROUTED := $(scu_tile_ECO)/6_final
.PHONY: scu_tile-route-image
scu_tile-route-image: $(BUILD)/scu_tile$(G)/eco.done
	DEF=$(scu_tile_ROUTED).def LEFS="$(KIT_LEFS)" PNG=$(CURDIR)/doc/images/scu_tile$(G)_route.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/common/save_route_image.tcl
	magick doc/images/scu_tile$(G)_route.png -colors 32 doc/images/scu_tile$(G)_route.png

# Views for the top, from the finished tile, one session for each corner
# The models are written from the functional constraints without their
# driving cells, which the top's own cells replace.
scu_tile_VIEWS := $(BUILD)/scu_tile$(G)/views
.PHONY: scu_tile-views
scu_tile-views: $(scu_tile_VIEWS)/scu_tile.lef

$(scu_tile_VIEWS)/views.sum: $(BUILD)/scu_tile$(G)/eco.done FORCE
	$(call write_sum,$(scu_tile_ROUTED).odb $(scu_tile_ROUTED).spef flow/scu_tile/views.tcl \
	    constraints/scu_tile$(G)_func.sdc flow/common/asap7.mk)

$(scu_tile_VIEWS)/scu_tile.lef: $(scu_tile_VIEWS)/views.sum
	@mkdir -p $(scu_tile_VIEWS)
	$(call views_sdc,scu_tile) > $(scu_tile_VIEWS)/scu_tile_views.sdc
	$(foreach corner,$(scu_tile_CORNERS), \
	    VIEWS=$(scu_tile_VIEWS) DB=$(scu_tile_ROUTED).odb SPEF=$(scu_tile_ROUTED).spef \
	    SDC=$(scu_tile_VIEWS)/scu_tile_views.sdc CORNER=$(corner) LIBS="$(scu_tile_LIBS_$(corner))" \
	    $(LAYOUT_SHELL) flow/scu_tile/views.tcl > $(scu_tile_VIEWS)/$(corner).log 2>&1 \
	    || { echo "$(scu_tile_VIEWS)/$(corner).log: failed"; exit 1; };)
	@grep -h '^Tile' $(scu_tile_VIEWS)/*.log

$(foreach corner,$(scu_tile_CORNERS),$(scu_tile_VIEWS)/scu_tile_$(corner).lib): $(scu_tile_VIEWS)/scu_tile.lef

clean:
	rm -rf $(addprefix $(BUILD)/,$(addsuffix $(G),$(LEVELS)))

# Top level
#
#   make scu_top-tile-views        abstract, models and power of the tile's latest layout
#   make scu_top-place             synthesis, floorplan and placement of the top
#   make scu_top-place-timing      slack of the placed top at SS, func and shift, by path class
#   make scu_top-place-congestion  global routes of the placed top
#   make scu_top-place-image       picture of the placed top
#   make scu_top-bumps             bump feed points for the drop analysis, from the floorplan
#   make scu_top-ir-early          static drop of the placed top from its bumps

# Tile models
# The top reads the models of the routed tile once they have been written,
# and until then those of its own views. A model of the placed tile has no
# clock tree, so its clock pin carries every register's clock pin (1,450 fF)
# and no tree at the top can drive it. The routed models are read as they
# stand and never remade from here; their content counts in the sums.
scu_top_MODELS := $(if $(wildcard $(scu_tile_VIEWS)/scu_tile_slow.lib),$(scu_tile_VIEWS),$(BUILD)/scu_top$(G)/tile_views)
export TILE_MODELS := $(CURDIR)/$(scu_top_MODELS)
export TILE_VIEWS  := $(CURDIR)/$(BUILD)/scu_top$(G)/tile_views
export TILE_GDS    := $(CURDIR)/$(scu_tile_ECO)/6_final.gds

scu_top_SYNTH_SDC  := constraints/scu_top$(G)_flow.sdc
scu_top_SDC        := constraints/scu_top$(G)_flow.sdc constraints/scu_top$(G)_func.sdc constraints/scu_top$(G)_shift.sdc
scu_top_MODES      := func shift
scu_top_VIEWS      := $(BUILD)/scu_top$(G)/tile_views
scu_top_BLACKBOXES := scu_tile
scu_top_EXTRA_LIBS := $(scu_top_MODELS)/scu_tile_slow.lib
scu_top_EXTRA_LEFS := $(scu_top_VIEWS)/scu_tile.lef
scu_top_TYP_LIBS   := $(call kit_libs,TT) $(SRAM_LIB)
scu_top_FAST_LIBS  := $(call kit_libs,FF) $(SRAM_LIB)
scu_top_SUPPLY     := 0.7
scu_top_place_INPUTS := tools/layout_parts.tcl
scu_top_cts_INPUTS   := $(wildcard $(scu_top_MODELS)/scu_tile_latency_slow.txt)

$(eval $(call level_rules,scu_top))

# Tile views from the tile's latest layout, one session for each corner
# The top takes the tile's layout as it stands, and builds it only where
# there is none yet.
scu_top_TILE_DB := $(scu_tile_RESULTS)/3_place.odb
.PHONY: scu_top-tile-views scu_top-place-timing scu_top-place-congestion scu_top-place-image \
    scu_top-bumps scu_top-ir-early
scu_top-tile-views: $(scu_top_VIEWS)/scu_tile.lef

$(scu_top_TILE_DB):
	$(MAKE) scu_tile-place

$(scu_top_VIEWS)/views.sum: $(scu_top_TILE_DB) FORCE
	$(call write_sum,$(scu_top_TILE_DB) flow/scu_top/tile_views.tcl constraints/scu_tile$(G)_func.sdc flow/common/asap7.mk)

$(scu_top_VIEWS)/scu_tile.lef: $(scu_top_VIEWS)/views.sum
	@mkdir -p $(scu_top_VIEWS)
	VIEWS=$(scu_top_VIEWS) TILE_DB=$(scu_top_TILE_DB) TILE_SDC=constraints/scu_tile$(G)_func.sdc CORNER=slow \
	    LIBS="$(SLOW_LIBS)" $(LAYOUT_SHELL) flow/scu_top/tile_views.tcl > $(scu_top_VIEWS)/slow.log 2>&1
	VIEWS=$(scu_top_VIEWS) TILE_DB=$(scu_top_TILE_DB) TILE_SDC=constraints/scu_tile$(G)_func.sdc CORNER=typical \
	    LIBS="$(scu_top_TYP_LIBS)" $(LAYOUT_SHELL) flow/scu_top/tile_views.tcl > $(scu_top_VIEWS)/typical.log 2>&1
	VIEWS=$(scu_top_VIEWS) TILE_DB=$(scu_top_TILE_DB) TILE_SDC=constraints/scu_tile$(G)_func.sdc CORNER=fast \
	    LIBS="$(scu_top_FAST_LIBS)" $(LAYOUT_SHELL) flow/scu_top/tile_views.tcl > $(scu_top_VIEWS)/fast.log 2>&1
	@grep -h "^Tile" $(scu_top_VIEWS)/*.log

$(scu_top_VIEWS)/scu_tile_slow.lib $(scu_top_VIEWS)/scu_tile_typical.lib $(scu_top_VIEWS)/scu_tile_power.txt: \
    $(scu_top_VIEWS)/scu_tile.lef
$(BUILD)/scu_top$(G)/synth.sum: $(scu_top_VIEWS)/scu_tile.lef

# Tile in the top's layout
# Every layout stage of the top reads the tile's abstract and its slow and
# fast models, and the final stage and the ECO merge its GDS. The stages'
# own sums leave these out, so these sums redo each stage that reads them.
$(BUILD)/scu_top$(G)/tile.sum: $(scu_top_VIEWS)/scu_tile.lef FORCE
	$(call write_sum,$(scu_top_EXTRA_LEFS) $(scu_top_MODELS)/scu_tile_slow.lib $(scu_top_MODELS)/scu_tile_fast.lib)

$(BUILD)/scu_top$(G)/tile_gds.sum: $(wildcard $(scu_tile_ECO)/6_final.gds) FORCE
	$(call write_sum,$(wildcard $(scu_tile_ECO)/6_final.gds))

$(foreach stage,floorplan place cts route final eco,$(BUILD)/scu_top$(G)/$(stage).done): $(BUILD)/scu_top$(G)/tile.sum
$(BUILD)/scu_top$(G)/final.done $(BUILD)/scu_top$(G)/eco.done: $(BUILD)/scu_top$(G)/tile_gds.sum

# Placed top: slack, routes, picture
scu_top_PLACED := $(scu_top_RESULTS)/3_place

$(eval $(call stage_def,scu_top,3_place,place))

scu_top-place-timing: $(BUILD)/scu_top$(G)/place.done
	@for mode in $(scu_top_MODES); do \
	    DB=$(scu_top_PLACED).odb SDC=constraints/scu_top$(G)_$$mode.sdc LIBS="$(SLOW_LIBS) $(scu_top_EXTRA_LIBS)" \
	    $(LAYOUT_SHELL) flow/scu_top/report_timing_summary.tcl > $(BUILD)/scu_top$(G)/place_timing_$$mode.txt 2>&1; \
	    echo "$$mode:"; sed -n '/^wns max/,/^Startpoint/p' $(BUILD)/scu_top$(G)/place_timing_$$mode.txt | grep -v '^Startpoint'; \
	done

scu_top-place-congestion: $(BUILD)/scu_top$(G)/place.done
	DB=$(scu_top_PLACED).odb REPORT=$(BUILD)/scu_top$(G)/place_congestion.rpt MIN_ROUTING_LAYER=M2 \
	    MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 $(LAYOUT_SHELL) flow/scu_top/report_congestion.tcl \
	    > $(BUILD)/scu_top$(G)/place_congestion.txt 2>&1
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/scu_top$(G)/place_congestion.txt
	@grep 'GRT-9011\|GRT-9012' $(BUILD)/scu_top$(G)/place_congestion.txt || true

scu_top-place-image: $(scu_top_PLACED).def
	DEF=$< LEFS="$(KIT_LEFS) $(scu_top_EXTRA_LEFS)" PNG=$(CURDIR)/doc/images/scu_top$(G)_place.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/common/save_image.tcl
	magick doc/images/scu_top$(G)_place.png -colors 16 doc/images/scu_top$(G)_place.png

# Top: global routes, stage figures and routed picture
# The figures time each mode at each corner in a session of its own, as the
# tile's do, with the tile's model of that corner.
scu_top_CORNERS      := slow typical fast
scu_top_LIBS_slow    := $(SLOW_LIBS) $(scu_top_MODELS)/scu_tile_slow.lib
scu_top_LIBS_typical := $(scu_top_TYP_LIBS) $(scu_top_MODELS)/scu_tile_typical.lib
scu_top_LIBS_fast    := $(scu_top_FAST_LIBS) $(scu_top_MODELS)/scu_tile_fast.lib
scu_top_LOGS    := $(BUILD)/scu_top$(G)/logs/asap7/scu_top/base
scu_top_REPORTS := $(BUILD)/scu_top$(G)/reports/asap7/scu_top/base
scu_top_FIGURES := $(foreach stage,cts grt route final,scu_top-$(stage)-figures)
.PHONY: scu_top-grt scu_top-route-image $(scu_top_FIGURES)

scu_top-grt: $(scu_top_RESULTS)/5_1_grt.odb

$(BUILD)/scu_top$(G)/grt.sum: $(BUILD)/scu_top$(G)/cts.done FORCE
	$(call write_sum,$(scu_top_RESULTS)/4_cts.odb flow/scu_top/route.mk $(wildcard flow/scu_top/route_*.tcl))

$(scu_top_RESULTS)/5_1_grt.odb: $(BUILD)/scu_top$(G)/grt.sum
	$(scu_top_FLOW) do-5_1_grt

scu_top-cts-figures: $(BUILD)/scu_top$(G)/cts.done
scu_top-grt-figures: $(scu_top_RESULTS)/5_1_grt.odb
scu_top-route-figures: $(BUILD)/scu_top$(G)/route.done
scu_top-final-figures: $(BUILD)/scu_top$(G)/final.done
$(scu_top_FIGURES): scu_top-%-figures:
	@mkdir -p $(BUILD)/scu_top$(G)/figures_$*
	@$(foreach mode,$(scu_top_MODES),$(foreach corner,$(scu_top_CORNERS), \
	    DB=$(scu_top_RESULTS)/$(scu_tile_FIGURES_DB_$*).odb SDC=constraints/scu_top$(G)_$(mode).sdc \
	    LIBS="$(scu_top_LIBS_$(corner))" MODE=$(mode) CORNER=$(corner) PARASITICS=$(scu_tile_PARASITICS_$*) \
	    $(LAYOUT_SHELL) flow/common/report_stage.tcl > $(BUILD)/scu_top$(G)/figures_$*/$(mode)_$(corner).txt 2>&1 \
	    || { echo "$(BUILD)/scu_top$(G)/figures_$*/$(mode)_$(corner).txt: failed"; exit 1; };))
	@{ grep -h '^setup\|^hold ' $(BUILD)/scu_top$(G)/figures_$*/*.txt; \
	   grep -h '^clock\|^macros\|^slew' $(BUILD)/scu_top$(G)/figures_$*/*.txt; \
	   grep -h '^cells\|^holdbuf' $(BUILD)/scu_top$(G)/figures_$*/func_slow.txt; \
	   grep -h 'GRT-9038\|GRT-9010\|GRT-0752' $(scu_top_LOGS)/5_1_grt.log 2>/dev/null | tail -3; \
	   grep -h 'Number of violations\|violations are left' $(scu_top_LOGS)/5_2_route.log 2>/dev/null | tail -1; \
	} | tee $(BUILD)/scu_top$(G)/figures_$*.txt

scu_top-route-image: $(BUILD)/scu_top$(G)/eco.done
	DEF=$(scu_top_ECO)/6_final.def LEFS="$(KIT_LEFS) $(scu_top_EXTRA_LEFS)" PNG=$(CURDIR)/doc/images/scu_top$(G)_route.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/common/save_route_image.tcl
	magick doc/images/scu_top$(G)_route.png -resize 1600x -colors 32 doc/images/scu_top$(G)_route.png

# Timing ECO of the routed top
# The ECO session reads the finished top, repairs it and routes what it
# changed. The stock flow's final report and GDS merge then run on its
# result as a flow variant of their own, whose 6_final files sign-off reads.
scu_top_ECO := $(BUILD)/scu_top$(G)/results/asap7/scu_top/eco
.PHONY: scu_top-eco
scu_top-eco: $(BUILD)/scu_top$(G)/eco.done

$(BUILD)/scu_top$(G)/eco.sum: $(BUILD)/scu_top$(G)/final.done FORCE
	$(call write_sum,$(BUILD)/scu_top$(G)/final.sum flow/scu_top/eco.tcl constraints/scu_top$(G)_func.sdc \
	    constraints/scu_top$(G)_shift.sdc $(scu_top_MODELS)/scu_tile_slow.lib $(scu_top_MODELS)/scu_tile_fast.lib \
	    $(scu_top_MODELS)/scu_tile_latency_fast.txt $(scu_tile_FINAL)/6_final.v,)

$(BUILD)/scu_top$(G)/eco.done: $(BUILD)/scu_top$(G)/eco.sum
	@mkdir -p $(scu_top_ECO) $(BUILD)/scu_top$(G)/logs/asap7/scu_top/eco
	cp $(scu_top_RESULTS)/5_route.sdc $(scu_top_RESULTS)/6_1_fill.sdc $(scu_top_ECO)/
	$(foreach round,1 2, \
	    ECO_DB=$(if $(filter 1,$(round)),$(scu_top_RESULTS)/6_final.odb,$(scu_top_ECO)/6_0_eco1.odb) \
	    ECO_OUT=$(scu_top_ECO)/$(if $(filter 1,$(round)),6_0_eco1.odb,6_1_fill.odb) ECO_RESULTS=$(scu_top_ECO) \
	    ECO_SLOW_LIBS="$(scu_top_LIBS_slow)" ECO_FAST_LIBS="$(scu_top_LIBS_fast)" \
	    ECO_FUNC_SDC=constraints/scu_top$(G)_func.sdc ECO_SHIFT_SDC=constraints/scu_top$(G)_shift.sdc \
	    ECO_TILE_NETLIST=$(scu_tile_FINAL)/6_final.v \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    $(LAYOUT_SHELL) flow/scu_top/eco.tcl > $(BUILD)/scu_top$(G)/logs/asap7/scu_top/eco/6_0_eco$(round).log 2>&1 \
	    || { tail -n 20 $(BUILD)/scu_top$(G)/logs/asap7/scu_top/eco/6_0_eco$(round).log; exit 1; };)
	@grep -h '^ECO' $(BUILD)/scu_top$(G)/logs/asap7/scu_top/eco/6_0_eco[12].log
	$(scu_top_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	touch $@

# Last layout of each level
# Sign-off, the hand-off and the project's own checks read these.
scu_tile_FINAL := $(scu_tile_ECO)
scu_top_FINAL  := $(scu_top_ECO)

# Bumps and drop
# The feed points are written from the floorplan into the committed file
# that sign-off's power analysis includes. The bump pitch and size are the
# power grid's, as its settings give them.
scu_top-bumps: flow/scu_top/bumps.toml
scu_top_BUMPS = $(shell sed -n 's/^export \(TOP_BUMP_[A-Z]*\) *= *\(.*\)/\1=\2/p' flow/scu_top/floorplan.mk)

$(BUILD)/scu_top$(G)/bumps.sum: $(BUILD)/scu_top$(G)/floorplan.done FORCE
	$(call write_sum,$(scu_top_RESULTS)/2_floorplan.odb flow/scu_top/bumps.tcl \
	    flow/scu_top/bump_array.tcl,$(scu_top_BUMPS) $(scu_top_SUPPLY))

flow/scu_top/bumps.toml: $(BUILD)/scu_top$(G)/bumps.sum
	DB=$(scu_top_RESULTS)/2_floorplan.odb SOURCES=$@ VSRC_DIR=$(BUILD)/scu_top$(G)/bumps \
	    $(scu_top_BUMPS) SUPPLY_VOLTS=$(scu_top_SUPPLY) \
	    $(LAYOUT_SHELL) flow/scu_top/bumps.tcl > $(BUILD)/scu_top$(G)/bumps.log 2>&1
	@grep '^Bumps' $(BUILD)/scu_top$(G)/bumps.log

scu_top-ir-early: flow/scu_top/bumps.toml $(BUILD)/scu_top$(G)/place.done $(scu_top_VIEWS)/scu_tile_power.txt
	DB=$(scu_top_PLACED).odb SDC=constraints/scu_top$(G)_func.sdc \
	    LIBS="$(scu_top_TYP_LIBS) $(scu_top_VIEWS)/scu_tile_typical.lib" \
	    TILE_POWER=$(scu_top_VIEWS)/scu_tile_power.txt VSRC_DIR=$(BUILD)/scu_top$(G)/bumps \
	    SUPPLY_VOLTS=$(scu_top_SUPPLY) $(LAYOUT_SHELL) flow/scu_top/ir_early.tcl > $(BUILD)/scu_top$(G)/ir_early.txt 2>&1
	@grep '^Load\|^Drop' $(BUILD)/scu_top$(G)/ir_early.txt

# Cell count of each unit
# A synthesis of the level that keeps its modules apart and counts each one's
# cells. The top reads the tile's models, so it needs the tile's views.
.PHONY: scu_tile-units scu_top-units
scu_tile-units scu_top-units: %-units:
	@mkdir -p $(BUILD)/$*$(G)/units
	@for lib in $($*_EXTRA_LIBS); do [ -s $$lib ] || { echo "$*-units: $$lib is missing"; exit 1; }; done
	DESIGN_NAME=$* RTL_FILES="$(RTL)" SYNTH_SDC=$($*_SYNTH_SDC) SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_LIB_FILES="$(SLOW_LIBS) $($*_EXTRA_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIEHI="$(TIE_HIGH)" SYNTH_TIELO="$(TIE_LOW)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	UNITS_REPORT=$(BUILD)/$*$(G)/units/units.txt \
	$(SYNTHESIZE_UNITS) > $(BUILD)/$*$(G)/units/units.log 2>&1 \
	    || { echo "$*-units: synthesis failed, see $(BUILD)/$*$(G)/units/units.log"; exit 1; }
	@grep -q '^cells ' $(BUILD)/$*$(G)/units/units.txt || { echo "$*-units: no cell count"; exit 1; }
	@python3 scripts/unit_cells.py $(BUILD)/$*$(G)/units/units.txt

# Checks of the targets that sign-off does not measure
include checks.mk
include ir.mk
include shift.mk
include flat.mk
include xtalk.mk

# Equivalence of the last netlist with the RTL
include equiv.mk

# Continuous integration targets
include ci.mk

# Sign-off of both levels and the project's own checks
include signoff.mk

# Views of both finished levels for chip integration
include handoff.mk
