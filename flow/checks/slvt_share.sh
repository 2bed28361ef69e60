#!/usr/bin/env bash
# usage: flow/checks/slvt_share.sh ODB_OR_NETLIST...
cd "$(dirname "$0")/../.."
exec python3 flow/checks/slvt_share.py "$@"
