#!/usr/bin/env perl
# Damaged copies of ECO 3's netlist for the reset race check's self-test, written to stdout.
#   late: the and2's B input takes the reset from the request flop's own reset pin, behind three
#         delay cells, so that its fall comes after the rise at A
#   tied: the and2's B input is tied low by spare cluster 5's tie cell, so no reset path reaches it
use strict;
use warnings;

my ($mode, $netlist) = @ARGV;
die "usage: race_damage.pl late|tied NETLIST\n" unless defined $netlist && $mode =~ /^(late|tied)$/;
open my $in, '<', $netlist or die "can't read $netlist: $!\n";
my $text = do { local $/; <$in> };
close $in;

my $and2 = qr/( spare_5_sg13g2_and2_1 +\([^;]*?\.B\()[^)]*\)/s;
if ($mode eq 'late') {
  my ($tap) = $text =~ /\\u_bridge\.request\$_DFFE_PP0P_ +\([^;]*?\.RESET_B\(([^)]+)\)/s
    or die "no request flop\n";
  $text =~ s/$and2/${1}race_late_3)/ or die "no and2\n";
  my $chain = join '', map {
    sprintf " sg13g2_dlygate4sd3_1 race_delay_%d (.A(%s),\n    .X(race_late_%d));\n",
      $_, $_ == 1 ? $tap : 'race_late_' . ($_ - 1), $_
  } 1 .. 3;
  $text =~ s/^endmodule/${chain}endmodule/m or die "no endmodule\n";
  $text =~ s/^( *wire )/ wire race_late_1;\n wire race_late_2;\n wire race_late_3;\n$1/m or die "no wire\n";
} else {
  my ($low) = $text =~ / spare_5_tie_0 +\(\.L_LO\(([^)]+)\)/ or die "no tie cell\n";
  $text =~ s/$and2/$1$low)/ or die "no and2\n";
}
print $text;
