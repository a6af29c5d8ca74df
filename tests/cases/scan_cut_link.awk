# ---------------------------------------------------------------------------
# scan_cut_link.awk : netlist copy with one scan link cut
# ---------------------------------------------------------------------------

# Ties the SI pin of the flop named by -v instance to 0, which cuts its
# chain there. The name is taken as the layout database gives it, with
# backslashes before brackets.

BEGIN {
  gsub(/\\/, "", instance)
  escaped = "\\" instance
}

$2 == escaped || $2 == instance {
  inside = 1
}

inside && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  cut++
  inside = 0
}

inside && /\);$/ {
  inside = 0
}

{
  print
}

END {
  if (cut != 1) {
    print "scan_cut_link: " instance " found " cut + 0 " times" > "/dev/stderr"
    exit 1
  }
}
