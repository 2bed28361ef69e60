#!/usr/bin/env bash
# usage: flow/checks/shift_ir.sh BANK_ODB BANK_SPEF [TOP_ODB TOP_SPEF]
cd "$(dirname "$0")/../.."
exec python3 flow/checks/shift_ir.py "$@"
