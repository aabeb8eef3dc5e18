# writes runs/20_final.png from the final database: QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit runs/20_final_image.tcl
read_db build/esfahan_cnr/6_final.odb
set height [expr {[[[ord::get_db_block] getDieArea] dy] / 1000.0}]
save_image -resolution [expr {$height / 600.0}] -display_option {{Instances/Physical/*} false} runs/20_final.png
