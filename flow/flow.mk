FLOW_THREADS ?= 8
BUILD ?= build
PLATFORM_DIR := $(BUILD)/platform
SIGNOFF_HOME ?= /opt/signoff
OPENROAD ?= openroad

include tools/tools.mk

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
FLOW_RULES := flow/flow.mk tools/tools.mk
PLATFORM_FILES := $(PLATFORM_DIR)/platform.tcl $(PLATFORM_DIR)/rc.tcl $(PLATFORM_DIR)/tracks.tcl
HOOK_FILES = $(wildcard $(FLOW_HOOKS)/*.tcl)

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes.
# $(call when_changed,name,stamp,inputs,command)
define when_changed
	@mkdir -p $(dir $(2))
	@sum=$$(cat $(sort $(3)) | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ "$$(cat $(2))" = "$$sum" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running"; rm -f $(2); \
		( $(4) ) && echo "$$sum" > $(2); \
	fi
endef

# SETUP MARGINS
# Setup slack that repair keeps at each stage. The basis is the routed partition: the largest
# slack lost from the stage to sign-off over the 200 worst sign-off endpoints, with the
# per-layer values fitted to extraction (scripts/stage_margins.py, make stage-margins). The
# global route margin covers detailed routing and extraction: the partition lost 0.042 ns
# there, but the top's congested sorter lost up to 1.1 ns (run r20), so repair at global
# route keeps 0.40 ns, which the top's own repair reached only in part (+0.066 ns) and which
# left the ECO little to do. The routed layout is timed on the RC corners' extraction that
# sign-off uses, but the ECO times the nets that it routes again on estimates, which read up
# to 0.074 ns optimistic on the top (run r20), so its repair keeps 0.10 ns.
SETUP_MARGINS := place=0.50 cts=0.05 groute=0.40 route=0.10

# Environment of a layout stage; hardened blocks come with a LEF and one Liberty file a corner.
# $(call stage_env,block,sdc,netlist,blocks)
stage_env = FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(2) FLOW_NETLIST=$(3) \
	FLOW_EXTRA_LEFS="$(foreach b,$(4),$(BUILD)/$(b)/views/$(b).lef)" \
	FLOW_EXTRA_LIBS_SLOW="$(foreach b,$(4),$(BUILD)/$(b)/views/$(b)_slow.lib)" \
	FLOW_EXTRA_LIBS_TYP="$(foreach b,$(4),$(BUILD)/$(b)/views/$(b)_typ.lib)" \
	FLOW_EXTRA_LIBS_FAST="$(foreach b,$(4),$(BUILD)/$(b)/views/$(b)_fast.lib)" \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SETUP_MARGINS="$(SETUP_MARGINS)"

# EXTRACTION
# The open extractor that sign-off runs, from the stage's DEF. The router's own extraction read
# 2.4% more capacitance at the median and cost the top's worst setup endpoint 0.086 ns against
# sign-off (run r18).
EXTRACT_FILES = flow/stages/extract.tcl flow/lib/parasitics.tcl $(FLOW_RULES) $(PLATFORM_FILES)
# $(call extract,stage,log); the environment of the stage comes from the caller.
extract = FLOW_STAGE=$(1) $(OPENROAD) -no_splash -exit flow/stages/extract.tcl > $(2) 2>&1 || { tail -n 30 $(2); false; }

# GDS
# The kit's drawn cells and macros replace their abstracts; pins keep their drawing, pin and
# label datatypes from the kit's layer map.
# $(call stream,def,gds,top,macros,log)
stream = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd top=$(3) \
	-rd map_file=$(KIT_LAYER_MAP) \
	-rd "lef_files=$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(foreach m,$(4),$(KIT_LEF_$(m)))" \
	-rd "cell_gds=$(KIT_CELL_GDS) $(foreach m,$(4),$(KIT_GDS_$(m)))" > $(5) 2>&1 \
	|| { tail -n 30 $(5); false; }

# TECHNOLOGY
.PHONY: platform
platform:
	$(call when_changed,platform,$(PLATFORM_DIR)/.stamp,flow/setup/platform.py,\
		python3 flow/setup/platform.py --out $(PLATFORM_DIR))

$(PLATFORM_DIR)/platform.mk: flow/setup/platform.py
	python3 flow/setup/platform.py --out $(PLATFORM_DIR)

include $(PLATFORM_DIR)/platform.mk

# PARTITION
PART := tpg_partition
PART_DIR := $(BUILD)/$(PART)
PART_RTL = $(call design_files,$(PART))
PART_SDC := constraints/$(PART).func.sdc
PART_FLOW_SDC := constraints/$(PART).flow.sdc
PART_SDC_FILES := $(wildcard constraints/$(PART).*.sdc)
PART_BLOCK_FILES := $(wildcard flow/$(PART)/*.tcl)
PART_UNITS := hit_input hit_store triplet_search solver_lane beta_fitter ghost_arbiter
PART_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
PART_ENV = $(call stage_env,$(PART),$(PART_FLOW_SDC),$(PART_DIR)/synth/netlist.v)

.PHONY: part-synth part-units part-floorplan part-place part-cts part-groute part-route part-route-rc part-eco part-final-rc part-final part-gds part-views part-equiv-bad \
	part-picture part-route-picture part-check part-equiv part-ci signoff-part

# The RTL is copied beside the netlist, so that the proof compares the netlist with the text
# that it was built from.
PART_SNAPSHOT = $(addprefix $(PART_DIR)/synth/rtl/,$(notdir $(PART_RTL)))
part-synth: platform
	$(call when_changed,part-synth,$(PART_DIR)/synth.stamp,\
		$(PART_RTL) $(PART_SDC_FILES) tools/synth.tcl $(FLOW_RULES) $(PLATFORM_FILES),\
		rm -rf $(PART_DIR)/synth && mkdir -p $(PART_DIR)/synth/rtl && cp $(PART_RTL) $(PART_DIR)/synth/rtl/ && \
		$(call synthesize,$(PART),$(PART_SNAPSHOT),$(PART_SDC),$(PART_DIR)/synth,))

# Unit sizes come from a second build that keeps the units apart; the flow uses the flat one.
part-units: platform
	$(call when_changed,part-units,$(PART_DIR)/units/.stamp,\
		$(PART_RTL) $(PART_SDC_FILES) tools/synth.tcl $(FLOW_RULES) $(PLATFORM_FILES),\
		mkdir -p $(PART_DIR)/units && \
		$(call synthesize,$(PART),$(PART_RTL),$(PART_SDC),$(PART_DIR)/units,$(PART_UNITS)))

part-floorplan: part-synth
	$(call when_changed,part-floorplan,$(PART_DIR)/floorplan.stamp,\
		$(PART_DIR)/synth/netlist.v flow/stages/floorplan.tcl $(FLOW_LIBRARY) $(PART_BLOCK_FILES) \
		$(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/floorplan.tcl,$(PART_DIR)/floorplan.log))

part-place: part-floorplan
	$(call when_changed,part-place,$(PART_DIR)/place.stamp,\
		$(PART_DIR)/floorplan.odb flow/stages/place.tcl $(FLOW_LIBRARY) $(PART_BLOCK_FILES) \
		$(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/place.tcl,$(PART_DIR)/place.log))

part-cts: part-place
	$(call when_changed,part-cts,$(PART_DIR)/cts.stamp,\
		$(PART_DIR)/place.odb flow/stages/cts.tcl $(FLOW_LIBRARY) $(PART_BLOCK_FILES) \
		$(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/cts.tcl,$(PART_DIR)/cts.log))

part-groute: part-cts
	$(call when_changed,part-groute,$(PART_DIR)/groute.stamp,\
		$(PART_DIR)/cts.odb flow/stages/groute.tcl $(FLOW_LIBRARY) $(PART_BLOCK_FILES) \
		$(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/groute.tcl,$(PART_DIR)/groute.log))

part-route: part-groute
	$(call when_changed,part-route,$(PART_DIR)/route.stamp,\
		$(PART_DIR)/groute.odb flow/stages/route.tcl $(FLOW_LIBRARY) \
		$(PART_BLOCK_FILES) $(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/route.tcl,$(PART_DIR)/route.log))

# Extraction of the routed layout, timing at the RC corners and the ECO that repairs what misses,
# then extraction and the reports of the final layout.
part-route-rc: part-route
	$(call when_changed,part-route-rc,$(PART_DIR)/route_rc.stamp,\
		$(PART_DIR)/route.def $(EXTRACT_FILES),\
		$(PART_ENV) $(call extract,route,$(PART_DIR)/route_rc.log))

part-eco: part-route-rc
	$(call when_changed,part-eco,$(PART_DIR)/eco.stamp,\
		$(PART_DIR)/route.odb $(PART_DIR)/route.spef flow/stages/eco.tcl $(FLOW_LIBRARY) \
		$(PART_BLOCK_FILES) $(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/eco.tcl,$(PART_DIR)/eco.log))

part-final-rc: part-eco
	$(call when_changed,part-final-rc,$(PART_DIR)/final_rc.stamp,\
		$(PART_DIR)/final.def $(EXTRACT_FILES),\
		$(PART_ENV) $(call extract,final,$(PART_DIR)/final_rc.log))

part-final: part-final-rc
	$(call when_changed,part-final,$(PART_DIR)/final.stamp,\
		$(PART_DIR)/final.odb $(PART_DIR)/final.spef flow/stages/report.tcl $(FLOW_LIBRARY) \
		$(PART_BLOCK_FILES) $(PART_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(PART_ENV) $(call layout,flow/stages/report.tcl,$(PART_DIR)/final.log))

# Streamed layout, the kit's cells and SRAMs merged in.
part-gds: part-final
	$(call when_changed,part-gds,$(PART_DIR)/gds.stamp,\
		$(PART_DIR)/final.def flow/gds.py $(FLOW_RULES) $(PLATFORM_DIR)/platform.mk,\
		$(call stream,$(PART_DIR)/final.def,$(PART_DIR)/final.gds,$(PART),$(PART_MACROS),$(PART_DIR)/gds.log))

# Timing views and abstract for the top from the routed layout, one corner a session.
part-views: part-final
	$(call when_changed,part-views,$(PART_DIR)/views.stamp,\
		$(PART_DIR)/final.odb $(foreach rc,spef rc_max.spef rc_min.spef,$(PART_DIR)/final.$(rc)) flow/stages/abstract.tcl $(FLOW_LIBRARY) $(HOOK_FILES) \
		$(PART_SDC_FILES) $(FLOW_RULES),\
		$(foreach corner,slow typ fast,$(PART_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
			FLOW_VIEW_SDC=constraints/$(PART).abstract.sdc \
			$(call layout,flow/stages/abstract.tcl,$(PART_DIR)/views_$(corner).log) &&) true)

part-picture: part-place
	$(call when_changed,part-picture,$(PART_DIR)/picture.stamp,\
		$(PART_DIR)/place.def flow/picture.tcl $(FLOW_RULES),\
		$(PART_ENV) FLOW_STAGE=place QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(PART_DIR)/picture.log 2>&1)

part-route-picture: part-final
	$(call when_changed,part-route-picture,$(PART_DIR)/route_picture.stamp,\
		$(PART_DIR)/final.def flow/picture.tcl $(FLOW_RULES),\
		$(PART_ENV) FLOW_STAGE=final FLOW_PICTURE=route QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(PART_DIR)/route_picture.log 2>&1)

part-check: part-place
	$(PART_ENV) FLOW_STAGE=place $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The whole sign-off of the partition; its report lies in the output folder.
signoff-part: part-final part-gds
	$(SIGNOFF) run signoff/$(PART).toml -j 6 --out $(BUILD)/signoff/$(PART)

PART_EQUIV = $(shell mkdir -p $(PART_DIR) && cd $(PART_DIR) && pwd -P)/equiv
part-equiv: part-place
	$(call when_changed,part-equiv,$(PART_DIR)/equiv.stamp,\
		$(PART_DIR)/place_equiv.v $(PART_SNAPSHOT) $(FLOW_RULES),\
		rm -rf $(PART_EQUIV) && mkdir -p $(PART_EQUIV)/in && \
		cp $(PART_DIR)/place_equiv.v $(PART_EQUIV)/in/netlist.v && \
		cp -r $(PART_DIR)/synth/stages $(PART_EQUIV)/in/stages && \
		$(call reference,$(PART),$(PART_SNAPSHOT),$(PART_EQUIV)/in/reference.v,$(PART_MACROS)) && \
		$(call equiv_job,$(PART),$(PART_EQUIV)/equiv.yaml,clk,rst_n: 0,$(foreach m,$(PART_MACROS),$(KIT_LIB_$(m)_SLOW))) && \
		$(call prove,$(PART_EQUIV)))

# Two changed gates: the proof must find the NAND gate made a NOR gate; the AND gate made an
# OR gate left it undecided in run r22, which counts as not passing and stays a listed weakness.
part-equiv-bad: part-equiv
	$(call disprove,$(PART_EQUIV),$(PART_EQUIV)_bad_nand,nand2_1,nor2_1,found)
	$(call disprove,$(PART_EQUIV),$(PART_EQUIV)_bad,and2_1,or2_1)

part-ci: part-place part-check part-equiv

# TOP
TOP := rugao_tpg
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL = $(call design_files,$(TOP))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_FLOW_SDC := constraints/$(TOP).flow.sdc
TOP_SDC_FILES := $(wildcard constraints/$(TOP).*.sdc)
TOP_BLOCK_FILES := $(wildcard flow/$(TOP)/*.tcl)
TOP_ENV = $(call stage_env,$(TOP),$(TOP_FLOW_SDC),$(TOP_DIR)/synth/netlist.v,$(PART))
# The top balances its tree to the partition's clock latency in the final report.
PART_VIEWS := $(PART_DIR)/views/$(PART).lef $(foreach c,slow typ fast,$(PART_DIR)/views/$(PART)_$(c).lib) $(PART_DIR)/final.rpt
TOP_SNAPSHOT = $(addprefix $(TOP_DIR)/synth/rtl/,$(notdir $(TOP_RTL)))

.PHONY: top-synth top-equiv top-equiv-bad top-floorplan top-place top-picture top-cts top-groute top-route top-route-rc top-eco top-eco1-rc top-eco2 top-final-rc top-final top-gds top-route-picture

top-synth: platform part-views
	$(call when_changed,top-synth,$(TOP_DIR)/synth.stamp,\
		$(TOP_RTL) $(TOP_SDC_FILES) $(PART_VIEWS) tools/synth.tcl $(FLOW_RULES) $(PLATFORM_FILES),\
		rm -rf $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/synth/rtl && cp $(TOP_RTL) $(TOP_DIR)/synth/rtl/ && \
		$(call synthesize,$(TOP),$(TOP_SNAPSHOT),$(TOP_SDC),$(TOP_DIR)/synth,,$(PART),\
			$(PART_DIR)/views/$(PART)_slow.lib,$(PART_DIR)/views/$(PART).lef,$(TOP_SYNTH_EFFORT)))

# The synthesized top against its RTL, with the partitions and SRAMs compared at their pins.
# The reference is the one that synthesis writes from the same RTL.
TOP_EQUIV = $(shell mkdir -p $(TOP_DIR) && cd $(TOP_DIR) && pwd -P)/equiv
TOP_EQUIV_CLOCKS := clk, hclk
TOP_EQUIV_RESETS := rst_n: 0, hresetn: 0
top-equiv: top-synth
	$(call when_changed,top-equiv,$(TOP_DIR)/equiv.stamp,\
		$(TOP_DIR)/synth/netlist.v $(TOP_DIR)/synth/reference.v $(PART_VIEWS) $(FLOW_RULES),\
		rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in/stages && \
		cp $(TOP_DIR)/synth/netlist.v $(TOP_EQUIV)/in/netlist.v && \
		cp $(TOP_DIR)/synth/reference.v $(TOP_DIR)/synth/reference.v.boxes $(TOP_EQUIV)/in/ && \
		cp $(PART_DIR)/views/$(PART)_slow.lib $(TOP_EQUIV)/in/ && \
		$(call equiv_job,$(TOP),$(TOP_EQUIV)/equiv.yaml,$(TOP_EQUIV_CLOCKS),$(TOP_EQUIV_RESETS),\
			$(foreach m,$(TOP_MACROS),$(KIT_LIB_$(m)_SLOW)) in/$(PART)_slow.lib,off) && \
		$(call prove,$(TOP_EQUIV)))

top-equiv-bad: top-equiv
	$(call disprove,$(TOP_EQUIV),$(TOP_EQUIV)_bad,and2_1,or2_1,found)

top-floorplan: top-synth
	$(call when_changed,top-floorplan,$(TOP_DIR)/floorplan.stamp,\
		$(TOP_DIR)/synth/netlist.v $(PART_VIEWS) flow/stages/floorplan.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) $(call layout,flow/stages/floorplan.tcl,$(TOP_DIR)/floorplan.log))

top-place: top-floorplan
	$(call when_changed,top-place,$(TOP_DIR)/place.stamp,\
		$(TOP_DIR)/floorplan.odb flow/stages/place.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) $(call layout,flow/stages/place.tcl,$(TOP_DIR)/place.log))

top-picture: top-place
	$(call when_changed,top-picture,$(TOP_DIR)/picture.stamp,\
		$(TOP_DIR)/place.def flow/picture.tcl $(FLOW_RULES),\
		$(TOP_ENV) FLOW_STAGE=place QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1)

top-cts: top-place
	$(call when_changed,top-cts,$(TOP_DIR)/cts.stamp,\
		$(TOP_DIR)/place.odb flow/stages/cts.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) $(call layout,flow/stages/cts.tcl,$(TOP_DIR)/cts.log))

top-groute: top-cts
	$(call when_changed,top-groute,$(TOP_DIR)/groute.stamp,\
		$(TOP_DIR)/cts.odb flow/stages/groute.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) $(call layout,flow/stages/groute.tcl,$(TOP_DIR)/groute.log))

top-route: top-groute
	$(call when_changed,top-route,$(TOP_DIR)/route.stamp,\
		$(TOP_DIR)/groute.odb flow/stages/route.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) $(call layout,flow/stages/route.tcl,$(TOP_DIR)/route.log))

top-route-rc: top-route
	$(call when_changed,top-route-rc,$(TOP_DIR)/route_rc.stamp,\
		$(TOP_DIR)/route.def $(PART_VIEWS) $(EXTRACT_FILES),\
		$(TOP_ENV) $(call extract,route,$(TOP_DIR)/route_rc.log))

# The top's ECO takes two rounds: the first from the routed layout, the second on the
# extraction of the first's result, which its repair timed on estimates where it routed again.
top-eco: top-route-rc
	$(call when_changed,top-eco,$(TOP_DIR)/eco.stamp,\
		$(TOP_DIR)/route.odb $(TOP_DIR)/route.spef flow/stages/eco.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) FLOW_ECO_TO=eco1 $(call layout,flow/stages/eco.tcl,$(TOP_DIR)/eco.log))

top-eco1-rc: top-eco
	$(call when_changed,top-eco1-rc,$(TOP_DIR)/eco1_rc.stamp,\
		$(TOP_DIR)/eco1.def $(PART_VIEWS) $(EXTRACT_FILES),\
		$(TOP_ENV) $(call extract,eco1,$(TOP_DIR)/eco1_rc.log))

top-eco2: top-eco1-rc
	$(call when_changed,top-eco2,$(TOP_DIR)/eco2.stamp,\
		$(TOP_DIR)/eco1.odb $(TOP_DIR)/eco1.spef flow/stages/eco.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) FLOW_ECO_FROM=eco1 FLOW_ECO_NAME=eco2 $(call layout,flow/stages/eco.tcl,$(TOP_DIR)/eco2.log))

top-final-rc: top-eco2
	$(call when_changed,top-final-rc,$(TOP_DIR)/final_rc.stamp,\
		$(TOP_DIR)/final.def $(PART_VIEWS) $(EXTRACT_FILES),\
		$(TOP_ENV) $(call extract,final,$(TOP_DIR)/final_rc.log))

top-final: top-final-rc
	$(call when_changed,top-final,$(TOP_DIR)/final.stamp,\
		$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef flow/stages/report.tcl $(FLOW_LIBRARY) $(TOP_BLOCK_FILES) \
		$(TOP_SDC_FILES) $(FLOW_RULES) $(PLATFORM_FILES) $(HOOK_FILES),\
		$(TOP_ENV) $(call layout,flow/stages/report.tcl,$(TOP_DIR)/final.log))

# Streamed layout; the partition's own GDS stands in for its abstract, beside the kit's
# cells and SRAMs.
TOP_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
KIT_LEF_$(PART) = $(abspath $(PART_DIR)/views/$(PART).lef)
KIT_GDS_$(PART) = $(abspath $(PART_DIR)/final.gds)
top-gds: top-final part-gds
	$(call when_changed,top-gds,$(TOP_DIR)/gds.stamp,\
		$(TOP_DIR)/final.def $(PART_DIR)/final.gds $(PART_DIR)/views/$(PART).lef flow/gds.py \
		$(FLOW_RULES) $(PLATFORM_DIR)/platform.mk,\
		$(call stream,$(TOP_DIR)/final.def,$(TOP_DIR)/final.gds,$(TOP),$(TOP_MACROS) $(PART),$(TOP_DIR)/gds.log))

top-route-picture: top-final
	$(call when_changed,top-route-picture,$(TOP_DIR)/route_picture.stamp,\
		$(TOP_DIR)/final.def flow/picture.tcl $(FLOW_RULES),\
		$(TOP_ENV) FLOW_STAGE=final FLOW_PICTURE=route QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(TOP_DIR)/route_picture.log 2>&1)
