klayout -b -r deck.drc -rd in_gds=drc/window0.gds -rd report_file=drc/window0.lyrdb
