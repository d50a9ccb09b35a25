# Supply interface between the partition and the top, read by both levels' settings

# The top's M8 straps run east to west in VDD and VSS pairs every 5 um, 1.5 um wide with 1 um
# between them. Over a partition, one VDD strap in four and one VSS strap in four drop to the
# partition through a via stack on each of its M5 straps below. These are the landing rows, in
# um from the partition's south edge, and the partition's supply pins lie on its M5 straps
# inside them and nowhere else. Seven rows of each net leave four in five M6 tracks over a
# partition free of stacks.
export LANDING_ROWS_VDD = 5.0 25.0 45.0 65.0 85.0 105.0 125.0
export LANDING_ROWS_VSS = 17.5 37.5 57.5 77.5 97.5 117.5 137.5
export TOP_STRAP_WIDTH = 1.5
export TOP_STRAP_SPACING = 1.0
export TOP_STRAP_PITCH = 5.0

# south edge of the partition row in the top
export PARTITION_ROW_Y = 17.28
