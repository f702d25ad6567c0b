source [file join [file dirname [info script]] pins_common.tcl]

# channels and spine from the placed banks
set channel_1_low [[macro_box $block {buffer0_bank1}] yMax]
set channel_1_high [[macro_box $block {buffer0_bank0}] yMin]
set channel_2_low [[macro_box $block {buffer1_bank1}] yMax]
set channel_2_high [[macro_box $block {buffer1_bank0}] yMin]
set spine_low [[macro_box $block {buffer2_bank1}] xMax]
set spine_high [[macro_box $block {buffer2_bank3}] xMin]

place_block_pins $block \
  $west [list [microns $channel_1_low] [microns $channel_1_high]] \
  $east [list [microns $channel_2_low] [microns $channel_2_high]] \
  $south [list [microns $spine_low] [microns $spine_high]]
