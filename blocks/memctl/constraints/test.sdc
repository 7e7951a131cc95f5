set memctl_mode test
source [file join [file dirname [info script]] memctl.sdc]
