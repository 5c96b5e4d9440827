# Open items

# Read signoff/pending as a dictionary of key and reason
# Blank lines and comments carry no key, and a missing list names nothing.
proc read_pending {path} {
  set listed [dict create]
  if {![file exists $path]} {
    return $listed
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex $line 0]
    dict set listed $key [string trim [string range $line [string length $key] end]]
  }
  close $file
  return $listed
}
