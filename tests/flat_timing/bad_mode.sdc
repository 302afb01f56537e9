# The project's constraints refuse a mode they do not know
set ::SIGNOFF_MODE burn_in
source constraints/carpo_iqc.sdc
