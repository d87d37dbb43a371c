#!/bin/bash
# Early partition views for a trial top, from each partition's clock tree database.
#
#   scripts/early_top.sh PARTITION_BUILD TOP_BUILD
#
# PARTITION_BUILD holds rf_slice/cts.odb and rf_sched/cts.odb. The views go to
# TOP_BUILD/PARTITION, with an abstract.sha stamp that names their source, and the top is then
# built there with the partitions' stamps held, for instance
#   make BUILD_DIR=TOP_BUILD -o TOP_BUILD/rf_slice/abstract.sha -o TOP_BUILD/rf_sched/abstract.sha route-sopris_rf
# Its eco, final and sign-off run after the partitions' own abstract views replace these.
set -eu
source_build=$1
top_build=$2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD_DIR=$top_build NUM_THREADS=${NUM_THREADS:-2}

for partition in rf_slice rf_sched; do
  work=$top_build/early_$partition
  mkdir -p "$work" "$top_build/$partition"
  cp "$source_build/$partition/cts.odb" "$work/grt.odb"
  for corner in slow typical fast; do
    env LEVEL=$partition OUT_DIR=$work SDC_FILE=constraints/$partition.sdc CORNER=$corner EARLY_VIEW=1 \
      openroad -no_init -exit flow/abstract.tcl > "$work/abstract_$corner.log" 2>&1
  done
  env LEVEL=$partition OUT_DIR=$work SDC_FILE=constraints/$partition.sdc EARLY_VIEW=1 \
    openroad -no_init -exit flow/partition_insertion.tcl > "$work/insertion.log" 2>&1
  cp "$work"/early/* "$top_build/$partition/"
  echo "early view from $source_build/$partition/cts.odb" > "$top_build/$partition/abstract.sha"
  echo "$partition: early view in $top_build/$partition"
done
