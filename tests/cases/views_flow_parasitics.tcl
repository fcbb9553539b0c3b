# The stripe's slow view from the flow's own extraction, as the views were
# written before they took sign-off's parasitics of their corner
# env: as flow/scripts/write_abstract.tcl, with FLOW_SPEF and WRITE_ABSTRACT
set ::env(PARASITICS) $::env(FLOW_SPEF)
source $::env(WRITE_ABSTRACT)
