#!/usr/bin/env bash
# usage: break_netlist.sh NETLIST, which is changed in place
set -euo pipefail

# The first buffer in front of an output port becomes an inverter, a fault
# that the port shows from the first cycle after reset.
netlist=$1
awk '
  !done && $1 ~ /^sg13g2_buf_[0-9]+$/ && $2 ~ /^output/ {
    sub(/sg13g2_buf_[0-9]+/, "sg13g2_inv_1")
    done = 1
    pending = 1
    name = $2
  }
  pending && /\.X\(/ { sub(/\.X\(/, ".Y("); pending = 0 }
  { print }
  END {
    if (!done || pending) {
      print "break_netlist: no output buffer to change" > "/dev/stderr"
      exit 1
    }
    print "break_netlist: " name " is now an inverter" > "/dev/stderr"
  }
' "$netlist" > "$netlist.broken"
mv "$netlist.broken" "$netlist"
