# Layout stage session

# End the run on the checks that fit the stage, then run the stage
check_run $::env(PNR_STAGE_CHECKS)
source $::env(PNR_STAGE_SCRIPT)
