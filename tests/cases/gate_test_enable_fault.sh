#!/usr/bin/env bash
# Copies a netlist with the test enable of one clock gate of the orderer's
# fired queue tied low, which scripts/scan_flush.sh must report as a miss
# Usage: gate_test_enable_fault.sh IN OUT
set -euo pipefail

# The gate is the first by name whose gated clock reaches a flop's CLK pin.
# The netlist is read one statement at a time, because matching across the
# whole file took half an hour.
perl -e '
  my ($in, $out) = @ARGV;
  my (%gclk, %sce, %clocked);
  local $/ = ";\n";

  open(my $netlist, "<", $in) or die "cannot read $in\n";
  while (my $statement = <$netlist>) {
    next unless $statement =~ /^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(/;
    my ($cell, $name) = ($1, $2);
    my %net = $statement =~ /\.(\w+)\(\s*([^()]*?)\s*\)/g;
    if ($cell =~ /__sdlclkp_/) {
      next unless $name =~ /^\\?u_orderer\.u_fired_queue\..*\.u_entry_gate\./;
      $gclk{$name} = $net{GCLK};
      $sce{$name}  = $net{SCE};
    } elsif (defined $net{CLK}) {
      $clocked{$net{CLK}} = 1;
    }
  }
  close($netlist);

  my ($gate) = grep { defined $gclk{$_} && $clocked{$gclk{$_}} } sort keys %gclk;
  die "no fired queue gate drives a flop\n" unless defined $gate;
  die "$gate has no test enable\n" unless defined $sce{$gate};

  open($netlist, "<", $in) or die "cannot read $in\n";
  open(my $copy, ">", $out) or die "cannot write $out\n";
  my $count = 0;
  while (my $statement = <$netlist>) {
    if ($statement =~ /^\s*sky130_fd_sc_hd__sdlclkp_\w+\s+\Q$gate\E\s*\(/) {
      $count += $statement =~ s/\.SCE\(\s*\Q$sce{$gate}\E\s*\)/.SCE(1\x27b0)/;
    }
    print $copy $statement;
  }
  close($copy);
  die "SCE of $gate not rewritten\n" unless $count == 1;
  print "gate_test_enable_fault: SCE of $gate tied to 1\x27b0, was $sce{$gate}\n";
' "$1" "$2"
