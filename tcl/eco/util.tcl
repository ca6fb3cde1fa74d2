namespace eval eco {
  variable orients {R0 R90 R180 R270 MX MY MXR90 MYR90}
}

proc eco::fail {command message} {
  return -code error -errorcode [list ECO $command] "$command: $message"
}

# Output goes to a temporary file beside the target and is renamed only
# when the body succeeds, so a failed step never leaves a partial file.
proc eco::write_file {path channel_var body} {
  file mkdir [file dirname $path]
  set temp "$path.tmp[pid]"
  upvar 1 $channel_var channel
  set channel [open $temp w]
  set code [catch {uplevel 1 $body} result options]
  catch {close $channel}
  if {$code == 1} {
    file delete -force $temp
    return -options $options $result
  }
  file rename -force $temp $path
  return $result
}

proc eco::write_text {path text} {
  eco::write_file $path channel {puts -nonewline $channel $text}
}

proc eco::read_lines {path command} {
  if {![file readable $path]} {
    eco::fail $command "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# Fields of a record line. Names may hold brackets and backslashes, so a
# line is split on blanks and never evaluated as a Tcl list.
proc eco::fields {line} {
  return [regexp -all -inline {\S+} $line]
}

proc eco::sha256 {text} {
  set sum [exec sha256sum << $text]
  return [lindex [split $sum " "] 0]
}

proc eco::is_integer {value} {
  return [regexp {^-?[0-9]+$} $value]
}

proc eco::is_number {value} {
  return [regexp {^-?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $value]
}

proc eco::now {} {
  return [expr {[clock milliseconds] / 1000.0}]
}

proc eco::block {command} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    eco::fail $command "no design loaded"
  }
  return $block
}
