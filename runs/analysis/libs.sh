#!/bin/sh
# Liberty files of one corner (slow, typical or fast), from the ORFS platform as checks/layout.mk gets them.
root=$(cd "$(dirname "$0")/../.." && pwd)
case "$1" in
  slow) vars="WC_NLDM_LIB_FILES ADDITIONAL_LIBS" ;;
  typical) vars="TC_NLDM_LIB_FILES ADDITIONAL_LIBS" ;;
  fast) vars="BC_NLDM_LIB_FILES ADDITIONAL_LIBS" ;;
  *) echo "usage: $0 slow|typical|fast" >&2; exit 1 ;;
esac
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for var in $vars; do
  MAKEFLAGS= make --no-print-directory -s -C "$root" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$root/build/flow" print-$var | sed 's/^[^:]*: //'
done | tr '\n' ' '
