set mode mbist
source [file join [file dirname [info script]] unit.sdc]
