# SLVT-FREE KIT
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT := build/kit/asap7
KIT_STAMP := $(KIT)/.stamp

kit_lib_dir := $(KIT)/lib/NLDM
kit_flavours := RVT LVT

# corner tag (SS, TT, FF) -> RVT and LVT Liberty of every cell group
kit_libs = $(foreach flavour,$(kit_flavours),\
  $(kit_lib_dir)/asap7sc7p5t_AO_$(flavour)_$1_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_INVBUF_$(flavour)_$1_nldm_220122.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_OA_$(flavour)_$1_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_SIMPLE_$(flavour)_$1_nldm_211120.lib.gz \
  $(kit_lib_dir)/asap7sc7p5t_SEQ_$(flavour)_$1_nldm_220123.lib)

export KIT
export KIT_SLOW_LIBS := $(call kit_libs,SS)
export KIT_TYPICAL_LIBS := $(call kit_libs,TT)
export KIT_FAST_LIBS := $(call kit_libs,FF)
export KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# The script checks its own content stamp, so it runs on every call and
# rewrites the copy only when the installed kit or the script has changed.
$(KIT_STAMP): FORCE
	@flow/kit/make_kit.sh $(KIT_SOURCE) $(KIT)
