export PLATFORM = asap7
export DESIGN_NAME = memctl
export DESIGN_NICKNAME = memctl
BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_HOME := $(abspath $(BLOCK_HOME)/../..)

# synthesis
export SYNTH_HDL_FRONTEND = slang
# drop.mk selects the file list of the second RTL revision
MEMCTL_FILE_LIST ?= $(BLOCK_HOME)/rtl/files.f
$(if $(wildcard $(MEMCTL_FILE_LIST)),,$(error no RTL file list $(MEMCTL_FILE_LIST)))
# the constraints take the revision's host period from the environment (memctl.sdc)
export MEMCTL_REVISION = $(if $(filter %/files_r2.f,$(MEMCTL_FILE_LIST)),2,1)
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell cat $(MEMCTL_FILE_LIST)))
export SDC_FILE = $(BLOCK_HOME)/constraints/memctl.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 500
# AND-OR cells with three to five inputs one poly pitch apart on short M1 bars leave pin clashes on
# M2 that detailed routing never clears, so synthesis and repair do without them; the second line of
# masters (OA211, AND3, AND4, AO21, OR3) costs about 5% of cell area and took the reduced block's
# first-pass markers from 2,667 to 2,057; the platform's own list comes first, and override is
# needed since the platform assigns the list after this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  AO221x*_ASAP7* AO222x2_ASAP7* AO32x*_ASAP7* AO322x2_ASAP7* AO33x2_ASAP7* \
  AO331x*_ASAP7* AO332x*_ASAP7* AO333x*_ASAP7* OA222x2_ASAP7* OA33x2_ASAP7* \
  OA331x*_ASAP7* OA332x*_ASAP7* OA333x*_ASAP7* AND5x1_ASAP7* \
  OA211x2_ASAP7* AND3x*_ASAP7* AND4x*_ASAP7* AO21x*_ASAP7* OR3x*_ASAP7*
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fakeram.*
