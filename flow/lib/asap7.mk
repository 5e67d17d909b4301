# -----------------------------------------------------------------------------
# asap7.mk : ASAP7 views and cell choices for every block
# -----------------------------------------------------------------------------

ASAP7_DIR        ?= $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM       := $(ASAP7_DIR)/lib/NLDM

# Threshold flavours; the first library read gives the units. SLVT is
# left out because synthesis, when offered it, made 37% of the tile's
# cells SLVT against a limit of 25%.
ASAP7_VTS        ?= RVT LVT
asap7_tag         = $(patsubst %VT,%,$(1))

# Liberty of one corner (SS, FF or TT) for every flavour
asap7_libs        = $(foreach vt,$(ASAP7_VTS), \
                      $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export KIT_LIBS_SS   := $(strip $(call asap7_libs,SS))
export KIT_LIBS_FF   := $(strip $(call asap7_libs,FF))
export KIT_LIBS_TT   := $(strip $(call asap7_libs,TT))
export KIT_TECH_LEF  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)
export KIT_RC        := $(ASAP7_DIR)/setRC.tcl
export KIT_RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
export KIT_TRACKS    := $(ASAP7_DIR)/openRoad/make_tracks.tcl
export KIT_SITE      := asap7sc7p5t
export KIT_TAP_CELL  := TAPCELL_ASAP7_75t_$(call asap7_tag,$(firstword $(ASAP7_VTS)))

# Cells kept out of every netlist. The weak xp and x1p cells crowd the
# lower metals. Flops with a Q pin, a falling edge or an asynchronous
# reset have no scan twin of the same polarity.
export KIT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*

# Synthesis maps flops to DFFHQN; the scan swap makes them SDFH later.
KIT_SYNTH_DONT_USE   := $(KIT_DONT_USE) SDFH*

# Supply nets of the cells
export KIT_POWER     := VDD
export KIT_GROUND    := VSS

# =============================================================================
# Extraction rules
# =============================================================================

# Every extraction of the flow reads a copy of the kit's rules with the
# layer factors of rc_factors.tsv, which bring it to the sign-off's
# extraction (runs/extraction-1.rst). The copy is built, never committed.
FLOW_RC_FACTORS      := flow/lib/rc_factors.tsv
export FLOW_RCX_RULES := $(BUILD)/rcx/rcx_scaled.rules

$(FLOW_RCX_RULES): $(KIT_RCX_RULES) $(FLOW_RC_FACTORS) scripts/scale_rcx_rules.py
	@mkdir -p $(@D)
	@python3 scripts/scale_rcx_rules.py --rules $(KIT_RCX_RULES) --factors $(FLOW_RC_FACTORS) --out $@
