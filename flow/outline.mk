# Outline frozen at RTL freeze
# 54% utilization of the first two-lane synthesis gave this core. It stays
# fixed from then on, and the floorplan check holds each new netlist to it.
export DIE_AREA = 0 0 172.260 108.540
export CORE_AREA = 1.080 1.080 171.180 107.460
