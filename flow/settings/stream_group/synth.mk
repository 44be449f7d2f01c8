export RTL_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/group/*.sv)
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_EFFORT = 2
