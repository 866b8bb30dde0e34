# Scan chain probes and latencies
#   gawk -v probes=FILE -v latencies=FILE -f scripts/scan_probes.awk NETLIST CHAINS

# Times count half cycles of scan_clk from the rising edge of the cycle in which a bit is applied, so rising edges
# fall on even times and falling edges on odd ones.

function fail(message) {
  print "scan_probes: " message > "/dev/stderr"
  failed = 1
  exit 1
}

# Map the netlist's instances to their cells
NR == FNR {
  if (match($0, /^ *(sky130_[a-z0-9_]+) +(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$]* )/, part)) {
    name = part[2]
    sub(/ $/, "", name)
    sub(/^\\/, "", name)
    cell[name] = part[1]
  }
  next
}

/^#/ || /^[ \t]*$/ { next }

# Follow each chain element
{
  if (NF != 6 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/) {
    fail("line " FNR " of the chain file is not 'chain position instance kind clock_root edge': " $0)
  }
  chain = $1
  if (!(chain in time)) {
    time[chain] = 0
    next_position[chain] = 0
    previous[chain] = ""
  }
  if ($2 != next_position[chain]) {
    fail("chain " chain " jumps to position " $2 " at line " FNR)
  }
  next_position[chain]++
  name = $3
  gsub(/\\/, "", name)
  if (!(name in cell)) {
    fail("instance " name " of chain " chain " is not in the netlist")
  }
  master = cell[name]
  t = time[chain]

  if ($4 == "flop") {
    negative_cell = master ~ /n_[0-9]+$/
    if ($6 == "rising") {
      t = t % 2 == 0 ? t + 2 : t + 1
    } else if ($6 == "falling") {
      t = t % 2 == 1 ? t + 2 : t + 1
    } else {
      fail("flop " name " has edge " $6)
    }
    previous[chain] = $6 " " negative_cell
    flops[chain]++
    printf "    probe(%d, %d, %d, dut.\\%s .Q);\n", chain, $2, t, name > probes
  } else if ($4 == "lockup") {
    # The latch is open while the clock net of the flop ahead of it is low. That net runs in phase with scan_clk
    # when a positive-edge cell takes the rising edge or a negative-edge cell the falling one.
    if (previous[chain] == "") {
      fail("lockup latch " name " has no flop ahead of it in chain " chain)
    }
    split(previous[chain], ahead, " ")
    in_phase = (ahead[1] == "rising") == (ahead[2] == 0)
    if (in_phase) {
      t = t % 2 == 1 ? t : t + 1
    } else {
      t = t % 2 == 0 ? t : t + 1
    }
    latches[chain]++
  } else {
    fail("unknown kind " $4 " at line " FNR)
  }
  time[chain] = t
}

END {
  if (failed) {
    exit 1
  }
  for (chain = 0; chain < 8; chain++) {
    if (!(chain in time)) {
      fail("chain " chain " is not in the chain file")
    }
    printf "%d %d %d %d\n", chain, int(time[chain] / 2), flops[chain], latches[chain] + 0 > latencies
  }
}
