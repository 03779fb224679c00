# Setup margin of global routing's repair
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
