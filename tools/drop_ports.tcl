# Copy of a flat netlist whose top no longer has the named output ports:
# tclsh tools/drop_ports.tcl IN.v OUT.v TOP PORT..
# The ports become plain wires, so their drivers stay and read nothing.

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# the top module's header and body
set start [string first "module $top " $text]
if {$start < 0} {
  set start [string first "module $top\(" $text]
}
if {$start < 0} {
  error "module $top not found in $source"
}
set header_end [string first ";" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $port]} {
    error "$port is no plain port name"
  }
  # port list
  set found [regsub -all "\\s*\\m${port}\\M\\s*,|,\\s*\\m${port}\\M(?=\\s*\\))" $header "" header]
  if {!$found} {
    error "port $port not in the header of $top"
  }
  # declaration
  set found [regsub -all "(^|\\n)(\\s*)output(\\s+(wire\\s+)?(\\\[\[^\\\]\]*\\\]\\s*)?)\\m${port}\\M\\s*;" $body "\\1\\2wire\\3$port;" body]
  if {!$found} {
    error "no output declaration of $port in $top"
  }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
