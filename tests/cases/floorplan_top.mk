# Top floorplan settings for main's outline, as floorplan.py now writes them
export DIE_AREA = 0 0 943.650 163.350
export CORE_AREA = 2.160 2.160 941.490 161.190
export PARTITION_CHANNEL = 10.000
export MACRO_HALO = 2.000
export BLOCKAGE_SIDE = 14.000
