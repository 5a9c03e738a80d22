# ==========================================================================
# config.mk : ORFS synthesis settings for lajes_pmi
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export DESIGN_NAME     = lajes_pmi
export DESIGN_NICKNAME = lajes_pmi
export PLATFORM        = asap7

# The package comes first, because every unit imports it.
# The RTL is the frozen one with the ECO patches applied (see the Makefile).
ECO_RTL := $(PROJECT_ROOT)/build/eco/rtl

export VERILOG_FILES = $(ECO_RTL)/pmi_pkg.sv \
                       $(filter-out %/pmi_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/flow/sdc/lajes_pmi_func.sdc

export SYNTH_HDL_FRONTEND = slang

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Setup is closed at the slow corner. LVT comes first, so flip-flops and clock
# buffers are LVT. SLVT is loaded for the repair steps after synthesis and is
# kept out of mapping by DONT_USE_CELLS (see the Makefile).
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram7_64x28

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Each setting was changed alone on the frozen RTL. The figures are cells and
# the worst register-to-register delay at SS (Unit Synthesis Out of Context,
# section 3).

# Units keep their names, so cells can be counted per unit and placed by
# module.
export SYNTH_HIERARCHICAL = 1

# The platform's keep size of 1,000 flattens u_egress and u_sequencer into
# the top. Keep size 1,000: lajes_pmi 224,024 cells and 1,287 ps, against
# 225,999 and 1,228 ps at 0.
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Stock adder map: pmi_fft 24,635 cells and 873 ps, pmi_capacity 149,164
# and 1,576 ps, against 26,092 and 684 ps, 153,255 and 1,204 ps without.
export ADDER_MAP_FILE =

# Generic ABC pass: pmi_capacity 150,493 cells, u_forms 1,095 ps and
# -126.5 ns TNS, against 153,255, 976 ps and -93.4 ns without.
export SYNTH_ARGS = -noabc

# Area script, which maps for delay: pmi_capacity 198,114 cells and 940 ps,
# against 153,255 and 1,204 ps. It stays off until the rebuilt capacity unit
# is measured, because the other units meet without it.
export ABC_AREA = 0

export SKIP_REPORT_METRICS = 1
