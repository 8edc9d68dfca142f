# Decoder flow constraints

set sdc_mode flow
source [file join [file dirname [info script]] decoder.sdc]
