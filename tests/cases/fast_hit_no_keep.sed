/^(\* keep_hierarchy \*)$/d
