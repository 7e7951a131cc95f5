# the test mode of revision 2 (doc/memctl.rst, Revision 2)
set memctl_revision 2
set memctl_mode test
source [file join [file dirname [info script]] memctl.sdc]
