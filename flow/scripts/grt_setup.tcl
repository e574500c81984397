# Before global route

# Repair hold with a wider margin than after the tree
# Hold lost up to 15 ps from global route to the extracted routed database.
# A margin of 20 ps would buffer almost every shift step.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
