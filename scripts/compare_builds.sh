#!/bin/bash
# Compares the stage databases of two builds of one commit, stage by stage.
# Equal files pass. For the first stage whose databases differ, each is read
# once to give its DEF digest, cell count, wire length and the first instance
# that differs.
set -u
first=${1:?first build folder, e.g. build/chiayi_de}
second=${2:?second build folder}
out=${3:-build/compare}
mkdir -p $out

status=0
for stage in synth.v floorplan.odb place_global.odb place.odb cts.odb route_global.odb route_detail.odb eco.odb final.odb final.gds; do
  if [ ! -f $first/$stage ] || [ ! -f $second/$stage ]; then
    echo "MISSING $stage"
    status=1
    continue
  fi
  if cmp -s $first/$stage $second/$stage; then
    echo "EQUAL   $stage $(md5sum < $first/$stage | cut -c1-12)"
    continue
  fi
  echo "DIFFER  $stage"
  status=1
  case $stage in
    *.v)
      diff $first/$stage $second/$stage | grep -m 2 "^[<>]" | sed 's/^/        first line that differs: /'
      ;;
    *.odb)
      for side in first second; do
        folder=${!side}
        DIGEST_ODB=$folder/$stage DIGEST_OUT=$out/${stage%.odb}_$side FLOW_SETUP=${FLOW_SETUP:-flow/chiayi_de/setup.tcl} \
          openroad -no_init -exit scripts/stage_digest.tcl > $out/${stage%.odb}_$side.log 2>&1
        grep "^digest" $out/${stage%.odb}_$side.log || echo "        no digest of $folder/$stage, see $out/${stage%.odb}_$side.log"
        echo "        DEF $(grep -v '^DESIGN\|^# \|^VERSION' $out/${stage%.odb}_$side.def 2>/dev/null | md5sum | cut -c1-12)"
      done
      if cmp -s $out/${stage%.odb}_first.insts $out/${stage%.odb}_second.insts; then
        echo "        every instance has the same master, place and orientation"
      else
        diff $out/${stage%.odb}_first.insts $out/${stage%.odb}_second.insts | grep -m 2 "^[<>]" | sed 's/^/        first instance that differs: /'
      fi
      ;;
  esac
  # Later stages start from this one, so they are not compared
  break
done
echo "COMPARE $( [ $status = 0 ] && echo EQUAL || echo DIFFER ): $first and $second"
exit $status
