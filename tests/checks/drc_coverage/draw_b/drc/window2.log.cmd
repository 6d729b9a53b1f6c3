klayout -b -r deck.drc -rd in_gds=drc/window2.gds -rd report_file=drc/window2.lyrdb
