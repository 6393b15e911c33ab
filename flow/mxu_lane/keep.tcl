# KEPT HIERARCHY
# The load port skid and the write arbiter stay whole, so that the ECO
# revision finds their ready and grant logic. The frontend names each copy
# after its instance, hence the patterns.
setattr -mod -set keep_hierarchy 1 mxu_lane_ldport* mxu_lane_wrarb*
