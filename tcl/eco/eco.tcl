namespace eval eco {
  variable package_dir [file dirname [file normalize [info script]]]
  variable repo_root [file dirname [file dirname $package_dir]]
}

foreach part {util config design timing changes apply route run} {
  source [file join $::eco::package_dir $part.tcl]
}
