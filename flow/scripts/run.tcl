# The stage script is read whole by source, so an edit during a run cannot change it halfway.
source flow/scripts/$::env(STAGE).tcl
