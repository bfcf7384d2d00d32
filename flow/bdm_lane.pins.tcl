set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set middle [expr {round($width / 2 / 0.48) * 0.48}]

# clock at the middle of the south edge
# the pin is centred on its location, so it stands half its length above the edge to stay inside the die.
place_pin -pin_name clk -layer Metal2 -location [list $middle 0.5] -pin_size {0.2 1.0}

# signal pins on the south edge
# the top is floorplanned on the lane's abstract, so every pin is held where the pin placer first put it,
# whatever the placement of this run. Samples and window timing stand in the west half,
# configuration, reset, test and status in the middle, records and dumps in the east half. Each entry is
# a port and the x of its bits from bit 0, in um.
set places {
  win_symbols {10.08 22.56 12 16.8 12.96 11.04 17.76 18.72 19.68 20.64 14.88 15.84}
  win_slot {23.52 13.92}
  smp_valid 263.52
  smp_q {288.48 287.52 286.56 266.4 285.6 284.64 283.68 282.72}
  smp_i {295.2 289.44 277.92 294.24 293.28 292.32 291.36 290.4}
  win_start 281.76
  cfg_ki_shift {296.16 297.12 298.08 299.04}
  cfg_kp_shift {300 300.96 301.92 302.88}
  lane_idle 303.84
  lane_ready 304.8
  scan_in {305.76 306.72 307.68 387.36 411.36}
  scan_out {308.64 309.6 320.16 410.4 409.44}
  rst_n 310.56
  cfg_threshold {
    438.24 433.44 432.48 431.52 430.56 429.6 428.64 427.68 312.48 313.44 315.36 311.52 437.28
    436.32 435.36 434.4
  }
  scan_mode 314.4
  scan_en 333.6
  bist_fail {352.8 441.12 440.16}
  cfg_window {
    426.72 420 419.04 418.08 417.12 416.16 415.2 414.24 413.28 412.32 425.76 424.8 423.84 422.88
    421.92 420.96
  }
  bist_start 439.2
  bist_done 442.08
  bist_busy 443.04
  rec_ack 444
  rec_evm {
    444.96 455.52 466.08 468.96 469.92 470.88 471.84 472.8 473.76 474.72 445.92 446.88 447.84
    448.8 449.76 450.72 451.68 452.64 453.6 454.56 456.48 457.44 458.4 459.36 460.32 461.28
    462.24 463.2 464.16 465.12 467.04 468
  }
  rec_freq {
    475.68 482.4 483.36 484.32 485.28 486.24 487.2 488.16 489.12 490.08 476.64 477.6 478.56
    479.52 480.48 481.44
  }
  rec_phase {
    491.04 497.76 498.72 499.68 500.64 501.6 502.56 503.52 504.48 505.44 492 492.96 493.92
    494.88 495.84 496.8
  }
  rec_points {
    506.4 513.12 514.08 515.04 516 516.96 517.92 518.88 519.84 520.8 507.36 508.32 509.28 510.24
    511.2 512.16
  }
  rec_slot {521.76 522.72}
  rec_status {523.68 524.64}
  rec_valid 525.6
  dump_busy 548.64
  dump_start 558.24
  dump_slot {578.4 658.08}
  dump_first_bin {665.76 664.8 663.84 662.88 661.92 660.96 660 659.04}
  dump_data {
    694.56 726.24 699.36 697.44 684.96 671.52 668.64 721.44 667.68 666.72 718.56 709.92 712.8
    711.84 729.12 695.52 672.48 724.32 708.96 710.88 679.2 703.2 708 728.16 707.04 706.08 689.76
    705.12 713.76 693.6 688.8 715.68 676.32 723.36 704.16 702.24 701.28 700.32 698.4 716.64
    696.48 692.64 687.84 686.88 727.2 691.68 690.72 714.72 685.92 722.4 684 683.04 682.08 681.12
    680.16 678.24 677.28 675.36 674.4 673.44 719.52 670.56 669.6 720.48
  }
  dump_grant 717.6
  dump_valid 725.28
}
foreach {port xs} $places {
  if {[$block findBTerm $port] ne "NULL"} {
    place_pin -pin_name $port -layer Metal2 -location [list $xs 0.36] -force_to_die_boundary
    continue
  }
  set bit 0
  foreach x $xs {
    place_pin -pin_name "$port\[$bit\]" -layer Metal2 -location [list $x 0.36] -force_to_die_boundary
    incr bit
  }
}
