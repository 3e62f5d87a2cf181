# Layout stages run in laypnr, which takes OpenROAD's Tcl. The picture is
# drawn by OpenROAD itself, since laypnr draws none.
PNR ?= laypnr -no_splash -exit
PICTURE ?= openroad -no_splash -exit

# Stage hooks with laypnr's own commands.
FLOW_HOOK_CTS ?= tools/hooks/cts.tcl
FLOW_HOOK_ROUTE ?= tools/hooks/route.tcl
FLOW_HOOK_ECO ?= tools/hooks/eco.tcl
FLOW_HOOK_REPAIR ?= tools/hooks/repair.tcl
