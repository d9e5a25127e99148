# ------------------------------------------------------------------------------
# views_arc_moved.awk  Slow model with the in_valid setup arc 5 ps later
# ------------------------------------------------------------------------------

/^ *pin\("in_valid"\)/ {
  port = 1
}

port && /timing_type : setup_rising;/ {
  arc = 1
}

arc && /values\("/ {
  match($0, /-?[0-9]+\.[0-9]+/)
  value = substr($0, RSTART, RLENGTH) + 5.0
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", value) substr($0, RSTART + RLENGTH)
  port = 0
  arc = 0
}

{
  print
}
