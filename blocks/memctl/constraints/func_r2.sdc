# the functional mode of revision 2 (doc/memctl.rst, Revision 2)
set memctl_revision 2
set memctl_mode func
source [file join [file dirname [info script]] memctl.sdc]
