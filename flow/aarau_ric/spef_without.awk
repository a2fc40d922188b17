# Copy of a SPEF without the nets named in the first file (one name a line,
# brackets unescaped), for eco.tcl: those nets keep the placement estimate.
# Usage: awk -f spef_without.awk NETS SPEF > OUT
FNR == NR { if ($1 != "") drop[$1] = 1; next }
/^\*NAME_MAP/ { in_map = 1; print; next }
in_map && /^\*[0-9]+ / {
  name = $2
  gsub(/\\/, "", name)
  if (name in drop) { index_of[$1] = 1; found++ }
  print
  next
}
in_map && !/^\*[0-9]+ / && !/^[ \t]*$/ { in_map = 0 }
/^\*D_NET / { skip = ($2 in index_of); if (skip) dropped++ }
{ if (!skip) print }
/^\*END/ { skip = 0 }
END {
  if (found != dropped) {
    printf "spef_without: %d names matched, %d nets dropped\n", found, dropped > "/dev/stderr"
    exit 1
  }
  missing = 0
  for (name in drop) total++
  if (found < total) {
    printf "spef_without: %d of %d nets not in the SPEF\n", total - found, total > "/dev/stderr"
    exit 1
  }
}
