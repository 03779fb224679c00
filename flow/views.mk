# Hand-off views of both revisions, and the pin order

ifeq ($(LAYOUT_RESULTS),)
$(error flow/views.mk must be included after flow/layout.mk)
endif

VIEWS_DIR ?= build/views
VIEWS_REVISIONS ?= rre rre_eco
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_CELL = rre
VIEWS_THREADS ?= 4

# Each revision's flow writes its GDS last, so the GDS stands for the
# database and DEF that come with it.

# Base, routed by make final
VIEWS_DESIGN_rre ?= $(LAYOUT_RESULTS)/6_final.odb
VIEWS_DEF_rre    ?= $(LAYOUT_DIR)/6_final.def
VIEWS_GDS_rre    ?= $(LAYOUT_DIR)/6_final.gds
VIEWS_SDC_rre_func  = constraints/rre_func.sdc
VIEWS_SDC_rre_shift = constraints/rre_shift.sdc

# 1.20 GHz revision, from the ECO rounds on the base
ECO_DIR ?= build/rre_eco
VIEWS_DESIGN_rre_eco ?= $(ECO_DIR)/6_final.def
VIEWS_DEF_rre_eco    ?= $(ECO_DIR)/6_final.def
VIEWS_GDS_rre_eco    ?= $(ECO_DIR)/6_final.gds
VIEWS_SDC_rre_eco_func  = constraints/rre_eco_func.sdc
VIEWS_SDC_rre_eco_shift = constraints/rre_eco_shift.sdc

# An ECO input that no rule makes and that is not there stops the views.
$(ECO_DIR)/%:
	@echo "views: $@ is missing; build the 1.20 GHz revision first" >&2
	@exit 1

constraints/rre_eco_%.sdc:
	@echo "views: $@ is missing; the 1.20 GHz revision has no $* constraints yet" >&2
	@exit 1

# Kit files
# The cell libraries are the layout flow's, named in full because the kit
# holds later copies of some. The SRAM views are typical only, so every
# corner reads the same ones.
VIEWS_RAMS = fakeram_256x128 fakeram7_256x34 fakeram7_256x32
VIEWS_VTS = LVT RVT SLVT
VIEWS_LIB_GROUPS = AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
views_libs = $(foreach group,$(VIEWS_LIB_GROUPS),$(foreach vt,$(VIEWS_VTS), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))))) \
  $(VIEWS_RAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
VIEWS_LIBS_ss = $(call views_libs,SS)
VIEWS_LIBS_tt = $(call views_libs,TT)
VIEWS_LIBS_ff = $(call views_libs,FF)
VIEWS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(VIEWS_RAMS:%=$(PLATFORM_DIR)/lef/%.lef)
VIEWS_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_SCRIPTS = flow/views/load.tcl flow/views.mk

# One session of the layout tool: $(call views_session,REVISION,SCRIPT,LOG,VARIABLES)
define views_session
	@mkdir -p $(VIEWS_DIR)/$(1)/work
	@echo "views: $(3) of $(1) ($(VIEWS_DIR)/$(1)/work/$(3).log)"
	@$(4) VIEWS_NAME=$(1) VIEWS_CELL=$(VIEWS_CELL) VIEWS_OUT=$(VIEWS_DIR)/$(1) \
	  VIEWS_DESIGN=$(VIEWS_DESIGN_$(1)) VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_CORNERS='$(VIEWS_CORNERS)' \
	  VIEWS_LIBS_ss='$(VIEWS_LIBS_ss)' VIEWS_LIBS_tt='$(VIEWS_LIBS_tt)' VIEWS_LIBS_ff='$(VIEWS_LIBS_ff)' \
	  $(PNR_BATCH) $(VIEWS_THREADS) $(2) > $(VIEWS_DIR)/$(1)/work/$(3).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/$(1)/work/$(3).log; echo "views: $(3) of $(1) failed" >&2; exit 1; }
endef

define views_revision
views-$(1): \
  $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef \
  $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_pg.v \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef) \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.lib) \
  $(VIEWS_MODES:%=$(VIEWS_DIR)/$(1)/$(1)_%.sdc) \
  $(VIEWS_DIR)/$(1)/$(1)_pin_order.csv
	@ls -l $(VIEWS_DIR)/$(1) | grep -v '^total\| work$$$$'

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_GDS_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

# Abstract, netlists and parasitics in one session
$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_pg.v \
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef) &: \
  $(VIEWS_GDS_$(1)) flow/views/layout.tcl $(VIEWS_SCRIPTS)
	$(call views_session,$(1),flow/views/layout.tcl,layout,VIEWS_RCX_RULES=$(VIEWS_RCX_RULES))

# Each corner's model in a session of its own
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_DIR)/$(1)/$(1)_%.spef $(VIEWS_SDC_$(1)_func) \
  flow/views/timing_model.tcl $(VIEWS_SCRIPTS)
	$(call views_session,$(1),flow/views/timing_model.tcl,model_$$*,VIEWS_CORNER=$$* VIEWS_MODEL_SDC=$(VIEWS_SDC_$(1)_func))
	@grep -q 'cell ("$(VIEWS_CELL)")' $$@ || { echo "views: $$@ has no cell $(VIEWS_CELL)" >&2; rm $$@; exit 1; }
	@for kind in setup_rising hold_rising rising_edge; do \
	  grep -q "timing_type : $$$$kind;" $$@ || { echo "views: $$@ has no $$$$kind arc" >&2; rm $$@; exit 1; }; \
	done

# Each mode's constraints as the layout reads them
$(VIEWS_DIR)/$(1)/$(1)_func.sdc: $(VIEWS_SDC_$(1)_func) \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef) flow/views/sdc.tcl $(VIEWS_SCRIPTS)
	$(call views_session,$(1),flow/views/sdc.tcl,sdc_func,VIEWS_MODE=func VIEWS_MODE_SDC=$(VIEWS_SDC_$(1)_func))

$(VIEWS_DIR)/$(1)/$(1)_shift.sdc: $(VIEWS_SDC_$(1)_shift) \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef) flow/views/sdc.tcl $(VIEWS_SCRIPTS)
	$(call views_session,$(1),flow/views/sdc.tcl,sdc_shift,VIEWS_MODE=shift VIEWS_MODE_SDC=$(VIEWS_SDC_$(1)_shift))

# The pins of every revision must stand where the committed pin order says.
$(VIEWS_DIR)/$(1)/$(1)_pin_order.csv: $(VIEWS_GDS_$(1)) doc/pin_order.csv doc/pin_order.rst scripts/pin_order.py
	python3 scripts/pin_order.py --check $(VIEWS_DEF_$(1))
	mkdir -p $$(@D)
	cp doc/pin_order.csv $$@
endef

$(foreach revision,rre rre_eco,$(eval $(call views_revision,$(revision))))

.PHONY: views views-rre views-rre_eco pin-order check-pin-order
views: $(VIEWS_REVISIONS:%=views-%)

# Pin order, written from the base's final DEF and committed
pin-order: $(VIEWS_GDS_rre)
	python3 scripts/pin_order.py $(VIEWS_DEF_rre)

check-pin-order: $(VIEWS_GDS_rre)
	python3 scripts/pin_order.py --check $(VIEWS_DEF_rre)
