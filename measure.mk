# measurements of the targets that sign-off does not measure
