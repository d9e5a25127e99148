# ------------------------------------------------------------------------------
# compact.mk  ORFS configuration of the compact derivative
# ------------------------------------------------------------------------------

# The derivative takes every setting of the design of record and changes
# only those below. Its results go under a name of their own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = hakodate_sic_compact

# ==============================================================================
# Floorplan
# ==============================================================================

# Sized for 65% starting utilization of the core by standard cells and
# macros (15,383 um2 at the first synthesis of release 1.5's RTL over
# 218.70 x 108.27, 401 rows of 4,050 sites), with the same 1.08 um margin
# and a die of 2:1.
export DIE_AREA  = 0 0 220.860 110.430
export CORE_AREA = 1.080 1.080 219.780 109.350

# ==============================================================================
# Placement
# ==============================================================================

# Standard cells fill 52% of the free rows at synthesis and about 60% once
# scan, the tree and repair are in.
export PLACE_DENSITY = 0.68

# ==============================================================================
# Clock tree
# ==============================================================================

# ==============================================================================
# Routing
# ==============================================================================

# ==============================================================================
# Finishing
# ==============================================================================
