# totals of a gatesyn cell usage report
$2 ~ /^[0-9.]+$/ && $3 ~ /^(RM_|sg13g2_)/ {
  count = $1; area = $2; cell = $3
  if (cell ~ /^RM_/) { macros += count; next }
  cells += count; cell_area += area
  if (cell ~ /^sg13g2_buf_/) buffers += count
  else if (cell ~ /^sg13g2_tie/) ties += count
  if (cell ~ /^sg13g2_(s?dfrbp|dl)/) registers += count
}
END {
  printf "standard cells %d (area %.0f um2), registers %d, buffers %d, ties %d, without buffers and ties %d, macros %d\n", \
    cells, cell_area, registers, buffers, ties, cells - buffers - ties, macros
}
