LEVEL ?= hj_lane
include flow/$(LEVEL).mk

# A level may give its own script for a stage. A top names its hardened blocks, whose views lie
# in BLOCK_VIEWS.
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
GPLACE_TCL ?= flow/global_place.tcl
STITCH_TCL ?= flow/stitch.tcl
CTS_TCL ?= flow/cts.tcl
GRT_TCL ?= flow/global_route.tcl
ROUTE_TCL ?= flow/route.tcl
FINAL_TCL ?= flow/final.tcl
# A top mends its routed database in an ECO stage before the final one: its tree is measured on
# extracted wires and its early branches delayed, and slew, setup and hold are repaired there.
# A second round (eco2) mends what the first round's own detailed route moved, with margins on
# slew (percent), setup and hold (ps), the lanes' inputs' hold (ps) and the merge's gate enables
# (ps), and it lets the nets of the south edge's M7 ports cross the south row on M7. In top-11
# the first round's repair left 68 slew misses and +5 ps of hold at the fast corner; after its
# detailed route sign-off read 343 slew misses and -14.9 ps on the lanes' ring inputs.
ECO_TCL ?= $(if $(BLOCKS),flow/eco_top.tcl)
ECO2_SLEW_MARGIN ?= 15
ECO2_SETUP_MARGIN ?= 15
ECO2_HOLD_MARGIN ?= 10
ECO2_LANE_HOLD_MARGIN ?= 20
ECO2_SETUP_ITERATIONS ?= 400
ECO2_GATE_SLACK ?= 20
ECO2_SIGNAL_LAYERS ?= M2-M7
# A third round (eco3) runs as the second and also straightens the buffer chains between the
# south edge's ports and the lanes, which the second round's M7 crossings left detoured, and takes
# every lane input whose hold slack is under the lanes' margin.
ECO3_PORT_CHAINS ?= 1
ECO3_LANE_HOLD_BELOW ?= $(ECO2_LANE_HOLD_MARGIN)
# A fourth round (eco4) runs as the third on the third's extracted wires, and lets the result
# gates' registers, which are on the result stream's port paths, come up to 38 ps after the mean
# (sign-off's limit is 46.9 ps a register), where the earlier rounds stopped at 30 ps: in top-13
# the result gates of groups 2, 3 and 11 kept their enables 11.7 to 17.2 ps short at SS.
ECO4_GATE_LATE ?= 38
# A fifth round (eco5, flow/eco_held.sh) acts on the lanes' views, which limit the edge at each
# lane input: top-14 read 178 lane inputs over their limit at SS on eco4's final database (up to
# 3,332 ps on ring_rst_n). The earlier rounds route every signal net again, and such a round on
# eco4 moved nets it had not touched (top-14: setup -83.7 ps). This round changes only the nets
# over a limit (repair_design with 20% margins, every other net dont_touch) and the pins under the
# hold margins, routes those nets alone with every other net's wires held, and passes again on the
# routes until a pass finds nothing to change. The router keeps only plain spacing to held wires
# (top-15: 258 corner and end-of-line misses at sign-off), so a pass that finds nothing to change
# runs the router's own check, and on a finding beside the round's wires the router repairs the
# database with every wire kept, under all its rules; the next pass judges the repair.
ECO5_PASSES ?= 12
ECO5_SLEW_MARGIN ?= 20
# Cells that the round resizes for paths that only flat timing sees, each with its reason. The
# lists name pins of the synthesized netlist, which every layout has; flow/eco_anchors.tcl resolves
# them on the round's source into the repeaters of the layout being built.
ECO5_FLAT_SIZES ?= flow/eco5_flat_sizes.txt
# Nets that the round routes again on the upper layers for paths that flat timing misses and the
# earlier rounds' repair leaves, each with its reason.
ECO5_FLAT_LAYERS ?= flow/eco5_flat_layers.txt
# Registers get hold buffers only under 0 ps, so that those which eco4 left at a small positive
# slack keep their nets and routes (a first pass with 10 ps put 99 buffers there); lane inputs keep
# the earlier rounds' 20 ps, since flat timing reads hold inside a lane a few ps worse.
ECO5_HOLD_MARGIN ?= 0
BLOCKS ?=
BLOCK_VIEWS ?=
BLOCK_FILES = $(foreach block,$(BLOCKS),$(BLOCK_VIEWS)/$(block).lef \
                $(foreach corner,slow fast,$(BLOCK_VIEWS)/$(block)_$(corner).lib))
BLOCK_GDS ?=
export BLOCKS BLOCK_VIEWS BLOCK_GDS

OUT ?= build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= $(shell command -v python3)
export PYTHON_EXE

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# settings that each stage reads, besides the common ones and those that a level adds
COMMON_SETTINGS = DESIGN PLATFORM_DIR VT_LIST MACRO_MASTERS DONT_USE SDC_FUNC SDC_SHIFT
synth_SETTINGS = RTL_FILES SYNTH_DELAY_PS
floorplan_SETTINGS += UTILIZATION ASPECT REPAIR_ALLOWANCE CORE_MARGIN OUTLINE PORT_LAYERS \
                     PORT_GROUPS MACRO_ROW MACRO_HALO TAP_DISTANCE
pdn_SETTINGS += MACRO_HALO PDN_PIN_LAYER PDN_M5_PITCH PDN_M6_PITCH
scan_SETTINGS =
gplace_SETTINGS += PLACE_DENSITY
stitch_SETTINGS += SCAN_CHAINS SCAN_MAX_LENGTH SYNC_FIRST_STAGE PDN_M6_PITCH
placed_SETTINGS = PLACE_REPAIR_TIMING
PLACE_REPAIR_TIMING ?= 0
# Hold is repaired with a margin for the few ps that flat timing reads worse than a block alone.
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 15
ROUTE_ADJUSTMENT ?= 0.25
FILL_CELLS ?= $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
cts_SETTINGS += SETUP_MARGIN HOLD_MARGIN
grt_SETTINGS += ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN
route_SETTINGS += FILL_CELLS
eco_SETTINGS = ROUTE_ADJUSTMENT ROUTE_END_ITER FILL_CELLS
eco2_SETTINGS = ROUTE_ADJUSTMENT ROUTE_END_ITER FILL_CELLS ECO2_SLEW_MARGIN ECO2_SETUP_MARGIN \
                ECO2_HOLD_MARGIN ECO2_LANE_HOLD_MARGIN ECO2_SETUP_ITERATIONS ECO2_GATE_SLACK \
                ECO2_SIGNAL_LAYERS
eco3_SETTINGS = $(eco2_SETTINGS) ECO3_PORT_CHAINS ECO3_LANE_HOLD_BELOW
eco4_SETTINGS = $(eco3_SETTINGS) ECO4_GATE_LATE
eco5_SETTINGS = ROUTE_ADJUSTMENT ROUTE_END_ITER FILL_CELLS ECO5_HOLD_MARGIN ECO2_LANE_HOLD_MARGIN \
                ECO2_SIGNAL_LAYERS ECO5_PASSES ECO5_SLEW_MARGIN ECO5_FLAT_SIZES ECO5_FLAT_LAYERS
final_SETTINGS += FLOW_HOME
SETTINGS = OUT THREADS $(COMMON_SETTINGS) $(sort $(foreach stage,synth floorplan pdn scan gplace stitch placed cts grt route eco eco2 eco3 eco4 eco5 final,$($(stage)_SETTINGS)))
export $(SETTINGS)

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
ROUTE_THREADS ?= 8
COMMON_TCL = flow/setup.tcl flow/report.tcl $(SDC_FUNC)

.PHONY: synth floorplan pdn scan gplace stitch place image views early clean-level FORCE
.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-gplace lane-stitch lane-place lane-image lane-early
.PHONY: cts grt route eco eco2 eco3 eco4 eco5 final lane-cts lane-grt lane-route lane-final
.DELETE_ON_ERROR:

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan.odb
gplace: $(OUT)/gplace.odb
stitch: $(OUT)/stitch.odb
place: $(OUT)/placed.odb
image: $(OUT)/placed.png
cts: $(OUT)/cts.odb
grt: $(OUT)/grt.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
eco2: $(OUT)/eco2.odb
eco3: $(OUT)/eco3.odb
eco4: $(OUT)/eco4.odb
eco5: $(OUT)/eco5.odb
final: $(OUT)/final.gds $(OUT)/final.png

# A make of another level must not inherit this level's exported settings (OUT above all): the
# top's stages would read the lane's, so they are taken out of its environment. The tools' and
# the kit's places are the same at every level and stay.
SUBMAKE = env $(foreach name,$(filter-out FLOW_HOME PLATFORM_DIR,$(SETTINGS)),-u $(name)) $(MAKE)

lane-%:
	+$(SUBMAKE) LEVEL=hj_lane $*

# Each stage restarts only when the content of its inputs or settings changes. The stamp is
# rewritten only then, so a rerun that gives the same file stops the chain there.
define stamp
@mkdir -p $(@D)/logs $(@D)/reports
@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(COMMON_SETTINGS) $($(basename $(@F))_SETTINGS),$(name)=$($(name)))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Runs one stage with its log and its run time.
define run_stage
@echo "stage $(1)"
@start=$$(date +%s); \
if $(2) > $(OUT)/logs/$(1).log 2>&1; then \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/logs/runtimes.txt; \
else \
  tail -n 40 $(OUT)/logs/$(1).log; exit 1; \
fi
endef

$(OUT)/synth.stamp: $(RTL_FILES) flow/synth.tcl flow/$(LEVEL).mk FORCE
	$(stamp)

$(OUT)/synth.v: $(OUT)/synth.stamp
	$(call run_stage,synth,$(YOSYS) -q -c flow/synth.tcl)

$(OUT)/floorplan.stamp: $(OUT)/synth.v $(FLOORPLAN_TCL) $(COMMON_TCL) $(BLOCK_FILES) FORCE
	$(stamp)

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD_RUN) $(FLOORPLAN_TCL))

$(OUT)/pdn.stamp: $(OUT)/floorplan.odb $(PDN_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/pdn.odb: $(OUT)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD_RUN) $(PDN_TCL))

$(OUT)/scan.stamp: $(OUT)/pdn.odb flow/scan.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/scan.odb: $(OUT)/scan.stamp
	$(call run_stage,scan,$(OPENROAD_RUN) flow/scan.tcl)

$(OUT)/gplace.stamp: $(OUT)/scan.odb $(GPLACE_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/gplace.odb: $(OUT)/gplace.stamp
	$(call run_stage,gplace,$(OPENROAD_RUN) $(GPLACE_TCL))

$(OUT)/stitch.stamp: $(OUT)/gplace.odb $(STITCH_TCL) $(COMMON_TCL) $(SDC_SHIFT) FORCE
	$(stamp)

$(OUT)/stitch.odb: $(OUT)/stitch.stamp
	$(call run_stage,stitch,$(OPENROAD_RUN) $(STITCH_TCL))

$(OUT)/placed.stamp: $(OUT)/stitch.odb flow/place.tcl $(COMMON_TCL) $(SDC_SHIFT) FORCE
	$(stamp)

$(OUT)/placed.odb: $(OUT)/placed.stamp
	$(call run_stage,place,$(OPENROAD_RUN) flow/place.tcl)

$(OUT)/cts.stamp: $(OUT)/placed.odb $(CTS_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(call run_stage,cts,$(OPENROAD_RUN) $(CTS_TCL))

$(OUT)/grt.stamp: $(OUT)/cts.odb $(GRT_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/grt.odb: $(OUT)/grt.stamp
	$(call run_stage,grt,$(OPENROAD_RUN) $(GRT_TCL))

$(OUT)/route.stamp: $(OUT)/grt.odb $(ROUTE_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/route.odb: $(OUT)/route.stamp
	$(call run_stage,route,$(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ROUTE_TCL))

$(OUT)/eco.stamp: $(OUT)/route.odb $(ECO_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/eco.odb: $(OUT)/eco.stamp
	$(call run_stage,eco,$(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ECO_TCL))

$(OUT)/eco2.stamp: $(OUT)/eco.odb $(ECO_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/eco2.odb: $(OUT)/eco2.stamp
	$(call run_stage,eco2,ECO_SOURCE=eco ECO_STAGE=eco2 ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
	  ECO_LANE_HOLD_MARGIN=$(ECO2_LANE_HOLD_MARGIN) ECO_SETUP_ITERATIONS=$(ECO2_SETUP_ITERATIONS) \
	  ECO_GATE_SLACK=$(ECO2_GATE_SLACK) ECO_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ECO_TCL))

$(OUT)/eco3.stamp: $(OUT)/eco2.odb $(ECO_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/eco3.odb: $(OUT)/eco3.stamp
	$(call run_stage,eco3,ECO_SOURCE=eco2 ECO_STAGE=eco3 ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
	  ECO_LANE_HOLD_MARGIN=$(ECO2_LANE_HOLD_MARGIN) ECO_SETUP_ITERATIONS=$(ECO2_SETUP_ITERATIONS) \
	  ECO_GATE_SLACK=$(ECO2_GATE_SLACK) ECO_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) \
	  ECO_PORT_CHAINS=$(ECO3_PORT_CHAINS) ECO_LANE_HOLD_BELOW=$(ECO3_LANE_HOLD_BELOW) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ECO_TCL))

$(OUT)/eco4.stamp: $(OUT)/eco3.odb $(ECO_TCL) $(COMMON_TCL) FORCE
	$(stamp)

$(OUT)/eco4.odb: $(OUT)/eco4.stamp
	$(call run_stage,eco4,ECO_SOURCE=eco3 ECO_STAGE=eco4 ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
	  ECO_LANE_HOLD_MARGIN=$(ECO2_LANE_HOLD_MARGIN) ECO_SETUP_ITERATIONS=$(ECO2_SETUP_ITERATIONS) \
	  ECO_GATE_SLACK=$(ECO2_GATE_SLACK) ECO_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) \
	  ECO_PORT_CHAINS=$(ECO3_PORT_CHAINS) ECO_LANE_HOLD_BELOW=$(ECO3_LANE_HOLD_BELOW) \
	  ECO_GATE_LATE=$(ECO4_GATE_LATE) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ECO_TCL))

# The views are read by every stage; the fifth round is the one that acts on their input limits.
ECO5_SCRIPTS = flow/eco_held.sh flow/eco_anchors.tcl flow/eco_edges.tcl flow/eco_route.py $(ECO5_FLAT_SIZES) \
               $(ECO5_FLAT_LAYERS)
$(OUT)/eco5.stamp: $(OUT)/eco4.odb $(ECO5_SCRIPTS) $(COMMON_TCL) $(BLOCK_FILES) FORCE
	$(stamp)

$(OUT)/eco5.odb: $(OUT)/eco5.stamp
	$(call run_stage,eco5,ECO_SOURCE=eco4 ECO_PASSES=$(ECO5_PASSES) ECO_SLEW_MARGIN=$(ECO5_SLEW_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO5_HOLD_MARGIN) ECO_LANE_HOLD_MARGIN=$(ECO2_LANE_HOLD_MARGIN) \
	  ECO_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) ECO_FLAT_SIZES=$(ECO5_FLAT_SIZES) \
	  ECO_FLAT_LAYERS=$(ECO5_FLAT_LAYERS) THREADS=$(ROUTE_THREADS) \
	  OPENROAD=$(OPENROAD) flow/eco_held.sh)

$(OUT)/final.stamp: $(OUT)/$(if $(ECO_TCL),eco5,route).odb $(FINAL_TCL) $(BLOCK_GDS) $(COMMON_TCL) FORCE
	$(stamp)

# The DEF, netlist and GDS are written in the same session as the database.
$(OUT)/final.odb: $(OUT)/final.stamp
	$(call run_stage,final,$(OPENROAD_RUN) $(FINAL_TCL))

$(OUT)/final.def $(OUT)/final.v $(OUT)/final.gds: $(OUT)/final.odb

$(OUT)/%.png: $(OUT)/%.odb flow/image.tcl flow/image.py
	$(call run_stage,image_$*,IMAGE_STAGE=$* $(OPENROAD_RUN) flow/image.tcl)

# views of a hardened block for the level above, each corner in a session of its own
# A top's Liberty views read its blocks' views at the same corner.
VIEW_SOURCE ?= $(if $(wildcard $(OUT)/final.odb),final,placed)
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(OUT)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(DESIGN)_$(corner).lib)
views: $(VIEW_FILES)

$(OUT)/views_lef.stamp: $(OUT)/$(VIEW_SOURCE).odb flow/abstract.tcl FORCE
	$(stamp)

$(OUT)/views/$(DESIGN).lef: $(OUT)/views_lef.stamp
	@mkdir -p $(@D)
	$(call run_stage,views_lef,VIEW=lef VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD_RUN) flow/abstract.tcl)

$(foreach corner,$(VIEW_CORNERS),$(OUT)/views_$(corner).stamp): $(OUT)/views_%.stamp: \
    $(OUT)/$(VIEW_SOURCE).odb flow/abstract.tcl $(SDC_FUNC) \
    $(foreach block,$(BLOCKS),$(BLOCK_VIEWS)/$(block)_%.lib) FORCE
	$(stamp)

$(OUT)/views/$(DESIGN)_%.lib: $(OUT)/views_%.stamp
	@mkdir -p $(@D)
	$(call run_stage,views_$*,VIEW=$* VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD_RUN) flow/abstract.tcl)

# SPEF of the final database for each timing corner, each in a session of its own
.PHONY: spef
SPEF_CORNERS = slow fast
spef: $(foreach corner,$(SPEF_CORNERS),$(OUT)/final_$(corner).spef)

$(foreach corner,$(SPEF_CORNERS),$(OUT)/spef_$(corner).stamp): $(OUT)/spef_%.stamp: \
    $(OUT)/final.odb flow/spef.tcl FORCE
	$(stamp)

$(OUT)/final_%.spef: $(OUT)/spef_%.stamp
	$(call run_stage,spef_$*,SPEF_CORNER=$* $(OPENROAD_RUN) flow/spef.tcl)

early: $(OUT)/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(OUT)/placed.odb

clean-level:
	rm -rf $(OUT)

# Sign-off of every level from the committed files: the lane to GDS and its views, the lane's
# sign-off run and own checks, the top to GDS on the lane's views and its own views, then the
# top's sign-off run and own checks. The lane's part records its counts, and the top's part counts
# them with its own, so the lane is signed off whatever becomes of the top's build, and the target
# fails if either part does.
.PHONY: signoff
signoff:
	+$(SUBMAKE) LEVEL=hj_lane final
	+$(SUBMAKE) LEVEL=hj_lane VIEW_SOURCE=final views spef
	scripts/signoff.sh hj_lane || echo "hj_lane: sign-off failed (build/signoff/hj_lane.summary); the top goes on"
	+$(SUBMAKE) LEVEL=mariestad_hj final
	+$(SUBMAKE) LEVEL=mariestad_hj VIEW_SOURCE=final views spef
	scripts/signoff.sh mariestad_hj

FORCE:

# Runs a script in a stage's environment, for analysis of a saved database: make SCRIPT=file tcl
.PHONY: tcl
tcl:
	$(OPENROAD_RUN) $(SCRIPT)

# CI's checks of a placed database: unconstrained endpoints, unmatched names, macros, supplies
check-placed:
	CHECK_DB=$(OUT)/placed.odb $(OPENROAD_RUN) scripts/check_placed.tcl
