# The clock gate's falling clock arc carries a when condition on ENA and SE.
# A gate held open would then pass no rising edge, so each SEQ library is read
# from a copy without that condition, as sign-off reads it.
if { [llength $::env(VIEW_LIBS)] == 0 } {
  error "no Liberty files given in VIEW_LIBS"
}
file mkdir $::env(VIEW_MENDED)
foreach lib $::env(VIEW_LIBS) {
  if { ![string match *_SEQ_* [file tail $lib]] } {
    read_liberty $lib
    continue
  }
  set source [open $lib]
  set text [read $source]
  close $source
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy [file join $::env(VIEW_MENDED) [file tail $lib]]
  set mended [open $copy.[pid] w]
  puts -nonewline $mended $text
  close $mended
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
