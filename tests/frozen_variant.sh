#!/bin/sh
# Every reader of the top's frozen database follows ENGINE_FROZEN_VARIANT, and the sign-off
# configurations' defaults name the same database as make's.
status=0
probe=frozen_probe
query() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory "$@" print-"$name" 2>&1
}

# Readers in make: the sign-off run, the simulations and measurements, the kit ECO and the hand-off
for name in engine_signoff_vars verif_variant_pfs_engine engine_final engine_frozen \
    engine_kit_signoff_vars; do
  value=$(query ENGINE_FROZEN_VARIANT=$probe)
  case "$value" in
    *$probe*) echo "pass $name: $value" ;;
    *) echo "FAIL $name does not follow ENGINE_FROZEN_VARIANT: '$value'"; status=1 ;;
  esac
done

# The configurations' own defaults
name=ENGINE_FROZEN_VARIANT
default=$(query)
for entry in "signoff/pfs_engine.toml variant" "signoff/pfs_engine_eco.toml frozen"; do
  set -- $entry
  if grep -q "^$2 = \"$default\"" "$1"; then
    echo "pass $1 $2 = \"$default\""
  else
    echo "FAIL $1: $2 is not \"$default\", the frozen database that make names"
    status=1
  fi
done

if [ "$status" = 0 ]; then
  echo "Every reader of the top's frozen database follows ENGINE_FROZEN_VARIANT ($default)."
fi
exit $status
