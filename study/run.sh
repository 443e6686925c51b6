#!/bin/bash
# Scratch run of the top's tree stage: run.sh NAME LANE_VIEWS [FLOW_SOURCE]
# The flow is copied from FLOW_SOURCE (default: this worktree's flow/), and the copy of flow/top/cts.tcl ends with the
# study's figures.
set -e
name=$1
views=$2
study=$(cd $(dirname $0) && pwd)
source_flow=${3:-$study/../flow}
run=/var/cache/top_cts_study/$name
mkdir -p $run/build/rdec_top
rm -rf $run/flow
cp -r $source_flow $run/flow
cp $study/tree_figures.tcl $run/tree_figures.tcl
echo "source $run/tree_figures.tcl" >> $run/flow/top/cts.tcl
ln -sf /var/cache/rel2_build/rdec_top/3_scan.odb $run/build/rdec_top/3_scan.odb
cmp /var/cache/rel2_build/rdec_lane/views/rdec_lane.lef $views/rdec_lane.lef
cd $run
TOP_BUILD=$run/build/rdec_top TOP_LANE_VIEWS=$views \
    openroad -no_init -no_splash -threads 2 -exit -log build/rdec_top/4_cts.log flow/top/cts.tcl \
    > build/rdec_top/4_cts.stdout 2>&1
