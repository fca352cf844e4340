#!/bin/sh
# Elaboration check with gatesyn

top=$1
out=$2
withdrawn=$3
shift 3

mkdir -p "$out"
libs=""
for lib in $ELAB_LIBS; do
  libs="$libs --lib $lib"
done

echo "elaborate: $top against the run-time cells and macros"
if gatesyn elab --top "$top" $libs -o "$out/$top.elab.v" "$@" > "$out/elab.log" 2>&1; then
  echo "elaborate: $top elaborates"
  exit 0
fi

# Name a withdrawn macro plainly, since the tool only sees an unknown module
found=0
for name in $(cat "$withdrawn"); do
  places=$(grep "SV-001.*no module.*'$name'" "$out/elab.log" | sed -n "s/^ERROR: \[SV-001\] \([^ ]*\): .*/\1/p")
  if [ -n "$places" ]; then
    found=1
    for place in $places; do
      echo "setup: $name is withdrawn from the macro set and may not be instantiated ($place)" >&2
    done
  fi
done
if [ $found -eq 0 ]; then
  grep -E "^ERROR" "$out/elab.log" >&2
  echo "setup: $top does not elaborate, see $out/elab.log" >&2
fi
exit 1
