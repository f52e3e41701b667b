# Reports on the stage databases
