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

# Keep-outs of 1 um beyond the halo along the SRAM pin edges. Run 14 put 56
# of its 2,105 hold buffers in the 4 um strips, so the rows go to placement.
export HSIC_PIN_STRIP = 2.0

# The bus pins end at the top of the 24.2 um strip.
export HSIC_BUS_PIN_TOP = 0.22

# Six M8 straps a net at 19.8 um in place of five at 21.6 um, so that no
# row lies further than half a pitch from a strap of each supply.
export HSIC_M8_PITCH  = 19.8
export HSIC_M8_OFFSET = 1.0

# ==============================================================================
# Placement
# ==============================================================================

# Run 14 had 9,077 um2 of movable cells at global placement. Here the free
# rows less keep-outs, taps and the fixed bus registers hold about 14,180
# um2, so the placer starts at 64% and the target leaves 6 points.
export PLACE_DENSITY = 0.70

# ==============================================================================
# Clock tree
# ==============================================================================

# The first layout (run C1) left the port branches 11 to 22 ps early and
# delayed 21 port register groups one by one, 24 delay buffers against the
# goal of 20, with 20 registers still beyond 25 ps. Run C2 delayed each
# branch more than 5 ps early at its top and gave a group whose smaller
# driver is taken back for slew a delay, and still took 24: two branches,
# one leaf and one tap took chains of two or three BUFx2, and 7 went under
# one tap that clocks u_output's port registers only. A second delay on the
# same pin now takes the next slower delay cell in place of another buffer
# (the LVT hold buffers add about 22, 32, 44 and 56 ps at SS, a BUFx2 about
# 16), so a branch is taken to within 2 ps of the mean, and a tap that
# clocks port registers only takes one delay for all of its groups.
export HSIC_PORT_BRANCH_EARLY = 2.0
export HSIC_PORT_UNDO_DELAY   = 1
export HSIC_PORT_TAP_DELAY    = 1
export HSIC_PORT_DELAY_CELLS  = BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67
