# Setup margin of the repair on global routes
#
# Global-route estimates read the partition's slow paths 60 to 180 ps worse than the routed
# wires do, and repair that chases them fills the crowded rows beside the SRAM columns. Repair
# there stops at GRT_SETUP_SLACK_MARGIN (negative), and the routed design is repaired last.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
