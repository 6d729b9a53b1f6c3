klayout -b -r deck.drc -rd in_gds=drc/window1.gds -rd report_file=drc/window1.lyrdb
