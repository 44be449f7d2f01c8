export RTL_FILES = $(patsubst rtl/%,build/g12/rtl/%,$(wildcard rtl/common/*.sv) rtl/group/stream_group.sv $(wildcard rtl/top/*.sv))
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_EFFORT = 2
# The full adder cell has a single drive, and at 833 ps the multiplies of the rescaler and the
# servo missed by 20 to 35 ps through chains of it that repair could not size.
GRADE_DONT_USE = FAx1_*
