# Highland flow constraints

set sdc_mode flow
source [file join [file dirname [info script]] highland.sdc]
