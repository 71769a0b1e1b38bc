# FLOW SETTINGS OF THE 1.067 GHZ PART
# The part is laid out again from release 1.2's design with the engine-idle mend, in release 1.2's slot: the 1.2 GHz
# grade's flow (reference floorplan and pins, mended sequential libraries, Vt repair), which is the 1.067 GHz flow
# with those settings changed, at the 1.067 GHz part's own constraints. make runs it in the part's own build folder
# (BUILD), with SME_REFERENCE_DEF naming release 1.1's final DEF, whose die, macro places, pins and supply mesh are
# release 1.2's, and SME_LIBERTY the folder of the mended sequential libraries.
include flow/config_1200.mk

# CONSTRAINTS
# The functional file leaves scan_en free in the layout flow, so the shift paths are timed and repaired in the same
# run, as in release 1.1.
export SDC_FILE = constraints/sme_func.sdc
export SME_SHIFT_SDC = constraints/sme_shift.sdc
