# LANE ENABLE ECO
# The released top stays as rtl/ and the flow build it. The ECO's RTL and
# bench changes are patches in eco/, applied here to a copy of rtl/ and tb/.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# SYNTHESIS
# The changed RTL with the top's script, constraints and macro views.
eco_TOP := hdn_top
eco_SDC := constraints/hdn_top/flow.sdc
eco_MACROS := hdn_quadrant
eco_MACRO_LIBS = $(top_MACRO_LIBS)
eco_MACRO_LEFS = $(top_MACRO_LEFS)
eco_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(eco_RTL): $(ECO_SRC)/patched ;

build/eco/synth/synth.v: $(TOP_VIEWS)/$(SRAM_NAME).lib $(TOP_VIEWS)/$(SRAM_NAME).lef $(TOP_VIEWS)/hdn_quadrant.lef
