export RTL_FILES = $(patsubst rtl/%,build/g12/rtl/%,$(wildcard rtl/common/*.sv) $(wildcard rtl/group/*.sv))
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_EFFORT = 2
