klayout -b -r deck.drc -rd in_gds=drc/window3.gds -rd report_file=drc/window3.lyrdb
