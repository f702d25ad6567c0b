# hand-off views are read back in OpenROAD, as chip integration reads them, rather than in the tool that wrote them
VIEW_CHECK_COMMAND = openroad -no_splash -exit
