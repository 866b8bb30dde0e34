# Scan chain probes and latencies
#   gawk -v probes=FILE -v latencies=FILE -v srams=FILE -f scripts/scan_probes.awk NETLIST CHAINS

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
    macro = part[1] ~ /^sky130_sram_/ ? name : ""
    if (macro != "") {
      macros[++macro_count] = macro
    }
  }

  # note the port pins connected on each macro
  if (macro != "") {
    text = $0
    while (match(text, /\.(clk[01]|csb[01]) *\( *[^ )]/, pin)) {
      connected[macro, pin[1]] = 1
      text = substr(text, RSTART + RLENGTH)
    }
    if ($0 ~ /\) *; *$/) {
      macro = ""
    }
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

  # Watch the clock and select pins of every SRAM macro
  if (srams != "") {
    if (macro_count != 8) {
      fail("the netlist has " macro_count + 0 " SRAM macros, not 8")
    }
    for (i = 1; i <= macro_count; i++) {
      name = macros[i]
      for (port = 0; port < 2; port++) {
        if (!((name, "clk" port) in connected)) {
          fail("SRAM macro " name " has no clk" port " connection in the netlist")
        }
        if (!((name, "csb" port) in connected)) {
          fail("SRAM macro " name " has no csb" port " connection in the netlist")
        }
        printf "  always @(dut.\\%s .clk%d) sram_pin_moved(\"%s\", \"clk%d\", dut.\\%s .clk%d);\n", \
          name, port, name, port, name, port > srams
        printf "  always @(dut.\\%s .csb%d) sram_pin_moved(\"%s\", \"csb%d\", dut.\\%s .csb%d);\n", \
          name, port, name, port, name, port > srams
      }
    }
    print "\n  task automatic check_sram_levels();" > srams
    for (i = 1; i <= macro_count; i++) {
      name = macros[i]
      for (port = 0; port < 2; port++) {
        printf "    sram_clock_level(\"%s\", \"clk%d\", dut.\\%s .clk%d);\n", name, port, name, port > srams
        printf "    sram_select_level(\"%s\", \"csb%d\", dut.\\%s .csb%d);\n", name, port, name, port > srams
      }
    }
    print "  endtask" > srams
  }

  for (chain = 0; chain < 8; chain++) {
    if (!(chain in time)) {
      fail("chain " chain " is not in the chain file")
    }
    printf "%d %d %d %d\n", chain, int(time[chain] / 2), flops[chain], latches[chain] + 0 > latencies
  }
}
