# Level inputs

# Print a level's netlist, its parasitics (- for none) and its stage
# The flow's final files come first, then the slice's hand-off copies. Unless
# CHECK_STAGE is final, a netlist of the latest database stands in for them.
level_inputs() {
  local level=$1 results views odb netlist
  case $level in
    slice)
      results=build/sf_slice/results/asap7/sf_slice/base
      views=build/sf_slice/views/sf_slice
      ;;
    top)
      results=build/snoop_filter/results/asap7/snoop_filter/${TOP_VARIANT:-base}
      views=""
      ;;
  esac

  # Take the final netlist and parasitics
  if [ -f "$results/6_final.v" ]; then
    if [ -f "$results/6_final.spef" ]; then
      echo "$results/6_final.v $results/6_final.spef 6_final"
    else
      echo "$results/6_final.v - 6_final"
    fi
    return
  fi
  if [ -n "$views" ] && [ -f "$views.v" ] && [ -f "$views.spef" ]; then
    echo "$views.v $views.spef 6_final"
    return
  fi
  [ "${CHECK_STAGE:-latest}" = final ] && return

  # Write a netlist of the latest database
  # A step that fails leaves an *_error.odb, which is no stage.
  odb=$(ls "$results"/[3-6]_*.odb 2>/dev/null | grep -v _error | LC_ALL=C sort -r | head -n 1)
  [ -n "$odb" ] || return
  netlist=build/checks/netlists/${level}_$(basename "$odb" .odb).v
  if [ ! -f "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
    mkdir -p build/checks/netlists
    ODB=$odb NETLIST=$netlist openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" \
      checks/write_netlist.tcl >&2 || return
  fi
  echo "$netlist - $(basename "$odb" .odb)"
}
