# Outline of release 3.0, set by the SoC's slot of 16,400 um2 at 1.6:1
# 366 rows of 0.27 um give a core 98.82 um high and a die 100.98 um high with
# the 1.08 um margin. At 1.6:1 the die is then 161.568 um wide (2,952 sites in
# the core), 16,315.1 um2.
export DIE_AREA = 0 0 161.568 100.980
export CORE_AREA = 1.080 1.080 160.488 99.900
