export RTL_FILES = $(patsubst rtl/%,build/g12/rtl/%,$(wildcard rtl/common/*.sv) rtl/group/stream_group.sv $(wildcard rtl/top/*.sv))
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_EFFORT = 2
