# ----------------------------------------------------------------------
# padding.tcl : extra placement padding of the clock gates
# ----------------------------------------------------------------------

# In run q2 the 1 um around the 1,231 clock gates held 39% of the
# violations left after detailed routing in 20% of the free core area, so
# each clock gate keeps three free sites on either side. The setting
# holds for every detailed placement of the session.
set_placement_padding -masters {ICGx1_ASAP7_75t_R} -left 3 -right 3
