# Copies of the top's and the bank's final netlists that a simulator reads,
# with nets named like an instance renamed. Sourced by the simulation checks,
# which define fail. Sets top_copy and bank_copy.
# usage: legal_netlists CHECK TOP_NETLIST BANK_NETLIST FOLDER LOG
legal_netlists() {
  local check=$1 log=$5 top_clashes bank_clashes clashes
  python3 flow/checks/scan_shift_peeks.py --legal "$2" "$3" "$4" > "$log" 2>&1 \
    || fail "could not read the netlists (see $log)"
  read -r top_copy top_clashes < <(sed -n 1p "$log")
  read -r bank_copy bank_clashes < <(sed -n 2p "$log")
  for clashes in "$top_clashes" "$bank_clashes"; do
    [[ $clashes =~ ^[0-9]+$ ]] || fail "unexpected output in $log"
  done
  if [ "$top_clashes" -gt 0 ] || [ "$bank_clashes" -gt 0 ]; then
    echo "$check: nets named like an instance, renamed in a copy: $top_clashes in the top, $bank_clashes in the bank"
  fi
}
